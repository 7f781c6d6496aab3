# Sign-off of the block

SIGNOFF_OUT ?= $(BUILD)/signoff/l1d
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SLVT_LIMIT_PCT := 28

.PHONY: signoff signoff-command signoff-command-eco1 own-checks slvt-share slvt-share-bad

# SLVT share of the final netlist
slvt-share: $(FINAL)/l1d.v
	tclsh scripts/slvt_share.tcl $(FINAL)/l1d.v $(SLVT_LIMIT_PCT)

# Show that the share check fails on a netlist with too many SLVT cells
slvt-share-bad:
	@if tclsh scripts/slvt_share.tcl tests/cases/slvt_heavy.v $(SLVT_LIMIT_PCT); then \
	  echo "slvt_share passed a netlist with two SLVT cells of three"; exit 1; fi
	@echo "slvt_share failed on the SLVT-heavy netlist, as it must"

# Run the sign-off command on the built layout
signoff-command: $(FINAL)/l1d.odb $(FINAL)/l1d.gds $(SYNTH)/l1d.v
	signoff run signoff/l1d.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Run the own checks, each to its end, and fail if any failed
OWN_CHECKS := scan-shift scan-shift-bad fourstate slvt-share slvt-share-bad check-floorplan check-floorplan-bad \
  check-layers check-layers-bad check-views check-views-bad

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Rebuild the release and its ECO to GDS, then run the command on both configurations and the own
# checks on both layouts, each whatever the others gave
signoff: $(FINAL)/l1d.gds $(ECO1_FINAL)/l1d.gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory signoff-command-eco1 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-eco1 || status=1; \
	exit $$status
