OWN_CHECKS := flat-timing core-skew floorplan-figures slvt-share idle-power scan-input-proof

.PHONY: own-checks $(OWN_CHECKS)

# flat timing of the top with the four partition netlists
flat-timing:
	bash scripts/flat_timing.sh

core-skew:
	bash scripts/core_skew.sh

# the functional mode's setup exception on the core chains' scan inputs (constraints/dpm_top_func_scan.sdc)
SCAN_PROOF_LIBERTY := $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib* \
  $(FLOW_PLATFORM)/lib/NLDM/fakeram7_128x64.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram7_2048x39.lib \
  $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib
scan-input-proof:
	$(PYTHON) scripts/scan_input_proof.py --top $${TOP_NETLIST:-build/signoff/dpm_top/layout/final.v} \
	  --partition $${PART_NETLIST:-build/signoff/dpm_part/layout/final.v} \
	  --liberty $(foreach pattern,$(SCAN_PROOF_LIBERTY),'$(pattern)') \
	  --ports $(foreach bit,$(shell seq 0 17),'scan_in[$(bit)]')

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
