# edits on the routed database, ahead of fill
