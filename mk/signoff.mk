# sign-off and the checks that CI runs
.PHONY: test test-function test-early lock

SIGNOFF_OUT := build/signoff

lock:
	signoff lock

test-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

test-early: ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

test: test-function ci-layout
