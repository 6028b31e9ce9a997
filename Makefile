# Track trigger board build and test

PYTHON  ?= python3
BUILD   ?= build
GEN     := $(BUILD)/generated
JOBS    ?= 8
SEEDS   ?= 1 2 3 4
export TMPDIR ?= /tmp

.PHONY: all test generated lint synth pack pnr release clean

all: test

# Everything CI runs. The README names this target.
test: generated
	$(PYTHON) scripts/ci_steps.py --jobs $(JOBS)

generated:
	$(PYTHON) -m model.generate --out $(GEN)

lint: generated
	$(PYTHON) scripts/ci_steps.py --only lint

synth: generated
	$(PYTHON) scripts/stage.py synth --inputs 'rtl/**/*.sv' flow/rtl_files.txt flow/synth.sh \
	    '$(GEN)/*' --outputs $(BUILD)/synth/trigger_top.json -- flow/synth.sh

pack: synth
	flow/pack.sh

# Full-size runs outside CI: place and route on every seed side by side,
# the long benches, and the physics figures.
pnr: synth
	for seed in $(SEEDS); do \
	    $(PYTHON) scripts/stage.py pnr-$$seed --inputs $(BUILD)/synth/trigger_top.json \
	        constraints/trigger.lpf flow/pnr.sh flow/pnr/tmr_regions.py scripts/tmr_copies.py \
	        scripts/check_regions.py flow/io/set_bridge_mode.py scripts/routed_timing.py \
	        scripts/check_hold.py scripts/check_crossings.py flow/crossings.txt \
	        --outputs $(BUILD)/pnr/seed-$$seed/routed.json -- env SEED=$$seed flow/pnr.sh & \
	done; wait
	$(PYTHON) scripts/pnr_summary.py $(BUILD)/pnr $(SEEDS)

release: generated pnr
	$(MAKE) -C tb/finder full
	$(MAKE) -C tb/lane full
	$(MAKE) -C tb/proc long
	$(MAKE) -C tb/proc upsets upsets-registers upsets-pairs
	$(MAKE) -C tb/top coverage-all COVERAGE_MIN=90
	$(MAKE) -C tb/top netlist-convert netlist netlist-bad
	$(PYTHON) -m model.physics --events 20000 --seed 1000

clean:
	rm -rf $(BUILD)/*
