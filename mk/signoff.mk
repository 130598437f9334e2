# sign-off and the checks that CI runs
.PHONY: test test-function test-early ci-vt lock

SIGNOFF_OUT := build/signoff

lock:
	signoff lock

test-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

test-early: ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# the threshold-voltage share on the database that CI places
ci-vt: ci-place
	$(MAKE) --no-print-directory vt-share vt-share-fails VT_DB=$(PLACED_ODB)

test: test-function ci-layout ci-vt four-state four-state-fails
