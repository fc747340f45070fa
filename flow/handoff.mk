# Hand-off set

HANDOFF ?= $(CURDIR)/build/handoff
SIGNOFF_OUT ?= $(CURDIR)/build/signoff
OWN_CHECKS_OUT ?= $(CURDIR)/build/own_checks
FLAT_TIMING_OUT ?= $(CURDIR)/build/flat_timing

# Collect the views and the results of sign-off and the own checks
# Writes the views if they are out of date and runs no check: make signoff runs the checks first.
# Fails when a file is missing or was made from another database than the present one.
.PHONY: handoff
handoff: views
	FLOW_HOME=$(FLOW_HOME) python3 $(CURDIR)/scripts/handoff.py --out $(HANDOFF) --signoff $(SIGNOFF_OUT) \
	    --own-checks $(OWN_CHECKS_OUT) --flat-timing $(FLAT_TIMING_OUT) --jobs $(THREADS)

# Collect release 1.1, release 1.0 with ECO 1 on the top
# Builds nothing and runs no check: make eco1-views, signoff run signoff/rata_wge_eco1.toml and
# scripts/own_checks.sh --top eco1 must have finished. Fails when one of their files is missing.
HANDOFF_ECO1 ?= $(CURDIR)/build/handoff_eco1
OWN_CHECKS_ECO1_OUT ?= $(CURDIR)/build/own_checks_eco1

.PHONY: handoff-eco1
handoff-eco1:
	FLOW_HOME=$(FLOW_HOME) python3 $(CURDIR)/scripts/handoff.py --eco eco1 --out $(HANDOFF_ECO1) \
	    --signoff $(SIGNOFF_OUT) --own-checks $(OWN_CHECKS_ECO1_OUT) \
	    --flat-timing $(OWN_CHECKS_ECO1_OUT)/flat_timing --jobs $(THREADS)
