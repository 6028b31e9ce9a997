# Four-state power-up run (Icarus)
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/tb/fourstate
BUILD := $(ROOT)/build/fourstate
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp
export TMPDIR ?= /tmp

# run size: idle frames before and after a few model frames
EVENTS ?= 4
PREAMBLE ?= 100
POSTAMBLE ?= 4
SEED ?= 1
INJECT_US ?= 10

GENERATED := $(BUILD)/generated
DESIGN := $(shell grep -v '^\s*\(\#\|$$\)' $(ROOT)/flow/rtl_files.txt)
# Icarus reads these itself. The link units and the proc core use constructs
# it rejects (see README.md), so yosys elaborates them first.
NATIVE := $(addprefix $(ROOT)/,rtl/link/link_pkg.sv \
            $(filter rtl/pkg/% rtl/lib/% rtl/registers/% rtl/eth/%,$(DESIGN)) \
            rtl/decision/accept_decoder.sv rtl/decision/decision_buffer.sv rtl/decision/tick_unit.sv \
            $(filter rtl/top/%,$(DESIGN)))
ELABORATED_SOURCES := $(foreach file,$(filter-out rtl/top/%,$(DESIGN)), \
                        $(if $(filter build/generated/%,$(file)),$(GENERATED)/$(notdir $(file)),$(ROOT)/$(file)))
LINKS := 0 1 2 3 4 5
LINK_UNITS := $(foreach link,$(LINKS),$(BUILD)/units/link_unit_$(link).v)
UNITS := $(LINK_UNITS) $(BUILD)/units/link_unit.v $(BUILD)/units/proc_core_0.v $(BUILD)/units/proc_core.v \
         $(BUILD)/units/readout_unit.v
SIM := $(BUILD)/tb_fourstate.vvp

.PHONY: run self-test all units clean

all: run self-test

run: $(SIM) $(BUILD)/stimulus/run.txt
	@cd $(ROOT) && $(VVP) -n $(SIM) +stimulus=$(BUILD)/stimulus +frames=$$(cat $(BUILD)/stimulus/frames) \
	  > $(BUILD)/run.log 2>&1; status=$$?; \
	grep -E "^(FAIL|domains|simulated|[0-9]+ samples)" $(BUILD)/run.log; \
	echo "fourstate run: exit status $$status"; \
	test $$status -eq 0 && grep -qE "^[1-9][0-9]* samples, 0 unknown$$" $(BUILD)/run.log

# An X forced onto buffer_read for 1 us must be reported, and the run must fail.
self-test: $(SIM) $(BUILD)/stimulus/run.txt
	@cd $(ROOT) && $(VVP) -n $(SIM) +stimulus=$(BUILD)/stimulus +frames=$$(cat $(BUILD)/stimulus/frames) \
	  +inject_x_us=$(INJECT_US) > $(BUILD)/self_test.log 2>&1; status=$$?; \
	grep -E "^(forcing|FAIL|[0-9]+ samples)" $(BUILD)/self_test.log | head -n 8; \
	if test $$status -ne 0 && grep -q "^FAIL tick: buffer_read is unknown" $(BUILD)/self_test.log; then \
	  echo "self-test: forced X reported, exit status $$status"; \
	else \
	  echo "self-test: forced X not reported (exit status $$status)"; exit 1; \
	fi

$(GENERATED)/trigger_constants_pkg.sv: $(ROOT)/model/generate.py
	cd $(ROOT) && $(PYTHON) -m model.generate --out $(GENERATED)

$(BUILD)/stimulus/run.txt: $(GENERATED)/trigger_constants_pkg.sv
	cd $(ROOT) && $(PYTHON) tb/top/stimulus.py --out $(BUILD)/stimulus --events $(EVENTS) --seed $(SEED) \
	  --latency 64 --preamble $(PREAMBLE) --postamble $(POSTAMBLE) --settle-frames 0 \
	  --constants $(GENERATED)/constants.json
	awk '$$1 == "preamble" || $$1 == "frames" || $$1 == "postamble" { total += $$2 } END { print total }' \
	  $@ > $(BUILD)/stimulus/frames

# yosys's elaborations: one link unit per LINK value and the proc core, whose
# tables are read here from $(GENERATED)
units: $(UNITS)

$(BUILD)/units/link_unit_%.v: $(ELABORATED_SOURCES)
	mkdir -p $(dir $@)
	cd $(ROOT) && yosys -q -l $(BUILD)/units/link_unit_$*.log -p "read_slang $(ELABORATED_SOURCES) --top link_unit \
	  -G LINK=$*; hierarchy -top link_unit; chformal -remove; bwmuxmap; memory_collect; opt_clean; \
	  rename link_unit link_unit_$*; write_verilog -noattr $@"

$(BUILD)/units/readout_unit.v: $(ELABORATED_SOURCES)
	mkdir -p $(dir $@)
	cd $(ROOT) && yosys -q -l $(BUILD)/units/readout_unit.log -p "read_slang $(ELABORATED_SOURCES) --top readout_unit; \
	  hierarchy -top readout_unit; chformal -remove; bwmuxmap; memory_collect; opt_clean; write_verilog -noattr $@"

$(BUILD)/units/proc_core_0.v: $(ELABORATED_SOURCES)
	mkdir -p $(dir $@)
	cd $(ROOT) && yosys -q -l $(BUILD)/units/proc_core.log -p "read_slang $(ELABORATED_SOURCES) --top proc_core \
	  -G TABLE_DIRECTORY=\"$(GENERATED)\"; hierarchy -top proc_core; chformal -remove; bwmuxmap; \
	  memory_collect; opt_clean; rename proc_core proc_core_0; write_verilog -noattr $@"

$(BUILD)/units/link_unit.v: $(LINK_UNITS) $(HERE)/wrap_units.py
	$(PYTHON) $(HERE)/wrap_units.py --name link_unit --select LINK --out $@ \
	  $(foreach link,$(LINKS),$(link)=$(BUILD)/units/link_unit_$(link).v)

$(BUILD)/units/proc_core.v: $(BUILD)/units/proc_core_0.v $(HERE)/wrap_units.py
	$(PYTHON) $(HERE)/wrap_units.py --name proc_core --select VARIANT --keep TABLE_DIRECTORY --out $@ \
	  0=$(BUILD)/units/proc_core_0.v

$(BUILD)/models/EHXPLLL.sv: $(wildcard $(ROOT)/tb/models/*.sv) $(HERE)/icarus_models.py
	$(PYTHON) $(HERE)/icarus_models.py --models $(ROOT)/tb/models --out $(BUILD)/models

$(SIM): $(NATIVE) $(UNITS) $(BUILD)/models/EHXPLLL.sv $(HERE)/tb_fourstate.sv
	$(IVERILOG) -g2012 -o $@ -s tb_fourstate $(NATIVE) $(UNITS) $(wildcard $(BUILD)/models/*.sv) \
	  $(HERE)/tb_fourstate.sv > $(BUILD)/compile.log 2>&1 || { tail -n 40 $(BUILD)/compile.log; exit 1; }
	@grep -ci "warning" $(BUILD)/compile.log | xargs echo "iverilog warnings:"

clean:
	rm -rf $(BUILD)/units $(BUILD)/models $(BUILD)/stimulus $(SIM) $(BUILD)/*.log
