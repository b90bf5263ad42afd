SHELL := /bin/bash
PYTHON ?= python3
FFT_WIDTH ?= 16
JOBS ?= 8

.PHONY: all ci cases check-cases model-test bench part-vectors part-bench four-state reset-race lint signoff-function signoff early withdrawn
.PHONY: signoff-part signoff-top scan-shift handoff

all: place-part

include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk

# reference model and vectors
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases --fft-width $(FFT_WIDTH)

check-cases:
	rm -rf build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check --fft-width $(FFT_WIDTH)
	diff -r -q tests/cases build/cases_check

model-test:
	$(PYTHON) -m pytest tests/model tests/scan_proof -q

# simulation
bench:
	bash tests/run_bench.sh

# partition bench: dpm_part alone at FFT_WIDTH 16 and 20, after its vectors are checked against their generator
part-vectors:
	$(PYTHON) model/gen_part_bench.py

part-bench:
	rm -rf build/part_bench_check
	mkdir -p build/part_bench_check
	$(PYTHON) model/gen_part_bench.py --out build/part_bench_check/dpm_part_vectors.svh
	diff -q tests/part_bench/dpm_part_vectors.svh build/part_bench_check/dpm_part_vectors.svh
	bash tests/part_bench/run.sh

four-state:
	bash scripts/four_state.sh

reset-race:
	bash scripts/reset_race.sh

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module dpm_top -Irtl/common $(wildcard rtl/common/*.sv) $(wildcard rtl/part/*.sv) $(wildcard rtl/top/*.sv) $(wildcard models/*.v)

# sign-off command, function group
signoff-function:
	signoff run signoff/dpm_part.toml --only lock,design,bench,coverage,mutants,faults -j $(JOBS) --out build/signoff/function/dpm_part
	signoff run signoff/dpm_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function/dpm_top

withdrawn:
	bash scripts/check_withdrawn.sh

# shift through every chain of the final netlists
scan-shift: build/dpm_part/6_final.odb build/dpm_top/6_final.odb
	bash scripts/scan_shift.sh dpm_part build/dpm_part/6_final.v
	bash scripts/scan_shift.sh dpm_top build/dpm_top/6_final.v build/dpm_part/6_final.v

# whole sign-off, partition first, then the top on the partition's routed views
signoff-part: build/dpm_part/6_final.odb
	signoff run signoff/dpm_part.toml -j $(JOBS) --out build/signoff/dpm_part

signoff-top: build/dpm_top/6_final.odb
	signoff run signoff/dpm_top.toml -j $(JOBS) --out build/signoff/dpm_top

# The partition's sign-off runs beside the top's build, which reads only the partition's routed views. It is
# called without make, so that only one make evaluates the partition's stage stamps, and the top's sign-off,
# which reads the partition's verdict, waits for it.
signoff:
	status=0; mkdir -p build/signoff; \
	$(MAKE) build/dpm_part/6_final.odb || status=1; \
	signoff run signoff/dpm_part.toml -j $(JOBS) --out build/signoff/dpm_part > build/signoff/dpm_part.log 2>&1 & part=$$!; \
	$(MAKE) build/dpm_top/6_final.odb || status=1; \
	wait $$part || status=1; cat build/signoff/dpm_part.log; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) withdrawn || status=1; \
	exit $$status

ci: model-test check-cases part-bench four-state reset-race signoff-function place-part check-floorplan early withdrawn
