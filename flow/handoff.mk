# Hand-off set

HANDOFF ?= $(CURDIR)/build/handoff
SIGNOFF_OUT ?= $(CURDIR)/build/signoff
OWN_CHECKS_OUT ?= $(CURDIR)/build/own_checks
FLAT_TIMING_OUT ?= $(CURDIR)/build/flat_timing

# Collect the views and the results of sign-off and the own checks
# Writes the views if they are out of date and runs no check: make signoff runs the checks first.
# Fails when a file is missing or was made from another database than the present one, and
# marks OPEN every row that rests on a sign-off that reads SIGNOFF OPEN.
.PHONY: handoff
handoff: views
	FLOW_HOME=$(FLOW_HOME) python3 $(CURDIR)/scripts/handoff.py --out $(HANDOFF) --signoff $(SIGNOFF_OUT) \
	    --own-checks $(OWN_CHECKS_OUT) --flat-timing $(FLAT_TIMING_OUT) --jobs $(THREADS)
