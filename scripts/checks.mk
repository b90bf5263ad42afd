OWN_CHECKS := flat-timing core-skew floorplan-figures slvt-share idle-power

.PHONY: own-checks $(OWN_CHECKS)

# flat timing of the top with the four partition netlists
flat-timing:
	bash scripts/flat_timing.sh

core-skew:
	bash scripts/core_skew.sh

# final databases
floorplan-figures:
	bash scripts/floorplan_figures.sh

slvt-share:
	bash scripts/slvt_share.sh

# gate-level workload
idle-power:
	bash scripts/idle_power.sh

# Every check runs even after one has failed, and the target fails if any did.
own-checks:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; done; exit $$failed
