# Proc-domain testbench
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/tb/proc
BUILD := $(ROOT)/build/tb_proc
GENERATED := $(ROOT)/build/generated
PYTHON ?= python3
VERILATOR ?= verilator

# CI run: mixed events with masked links, then a full-occupancy stretch
SEED ?= 1
MIXED_EVENTS ?= 220
MIXED_MASKS ?= 30:0,31:4,75:5,120:2,121:3,180:1
FULL_EVENTS ?= 80
FULL_SEED ?= 2
FULL_MASKS ?= 10:1,40:4
# Proc resets assert_frame:release_frame:cycles after that boundary. An offset
# of 2 puts the synchronized boundary in the first cycle after the release.
RESETS ?= 90:95:2,150:156:2,240:244:9
PLUSARGS ?=
# seed of the per-frame draw of late tick toggles in the jitter run
JITTER_SEED ?= 1
# Verilator jobs, 0 for one per core
JOBS ?= 0

# long run
LONG_EVENTS ?= 10000
LONG_MASKS ?= 30:0,31:4,75:5,120:2,121:3,180:1,4095:3,4096:0,9000:5
LONG_RESETS ?= 5000:5006:2

# upset injection: the long run, the CI run and the registers whose mismatch
# flag does not reach upset_count (none since the counter counts its own copies)
UPSETS ?= 20000
CI_UPSETS ?= 400
UPSET_SEED ?= 1
UPSET_POSTAMBLE ?= 1200
UNCOUNTED ?=

SELF_TESTS := bad-peak bad-track bad-segment bad-window bad-phase bad-number bad-hidden-reset \
              bad-count bad-quiet bad-upset
UPSET_SELF_TESTS := upsets-double upsets-skip-count upsets-skip-correction upsets-ram-double \
                    upsets-uncounted

CONSTANTS := $(GENERATED)/constants.json
PACKAGE := $(GENERATED)/trigger_constants_pkg.sv
SIM := $(BUILD)/obj/Vtb_proc
CI_FRAMES := $(BUILD)/ci/frames.txt
LONG_FRAMES := $(BUILD)/long/frames.txt
UPSET_BUILD := $(ROOT)/build/tb_proc_upsets
UPSET_SIM := $(UPSET_BUILD)/obj/Vtb_proc
UPSET_FRAMES := $(UPSET_BUILD)/long/frames.txt
# simulator and log folder of simulate and expect-fail
RUN_SIM ?= $(SIM)
RUN_DIR ?= $(BUILD)

PACKAGES := $(PACKAGE) $(ROOT)/rtl/pkg/trigger_pkg.sv $(ROOT)/rtl/lib/secded_pkg.sv $(ROOT)/rtl/lane/lane_pkg.sv
LIBRARY := $(addprefix $(ROOT)/rtl/lib/,mismatch_counter.sv ram_secded.sv table_bank_ram.sv table_bank.sv secded_decode.sv secded_encode.sv \
             sync_bit.sv tmr_reg.sv tmr_reg_copy.sv tmr_sync.sv)
UNITS := $(sort $(wildcard $(ROOT)/rtl/finder/*.sv)) \
         $(filter-out %_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/lane/*.sv))) \
         $(ROOT)/rtl/decision/decision_unit.sv $(ROOT)/rtl/decision/decision_cuts.sv \
         $(sort $(wildcard $(ROOT)/rtl/frame/*.sv))
SOURCES = $(PACKAGES) $(LIBRARY) $(UNITS) $(HERE)/tb_proc.sv

# Verilating eight engines takes about a minute and their C++ as long again at
# -O1. The run-once code is compiled at -O0.
VFLAGS = --binary --timing --assert -Wall -Wno-fatal -j $(JOBS) --timescale 1ps/1ps \
          --x-assign fast --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
          -GTABLE_DIRECTORY='"$(GENERATED)"' --top-module tb_proc $(HERE)/bench.vlt

.PHONY: run long build vectors ci jitter bad-input self-test expect-fail clean $(SELF_TESTS) \
        upsets upsets-registers upsets-pairs upsets-ci upsets-ci-registers upsets-build upsets-self-test \
        $(UPSET_SELF_TESTS)

# CI: the run, the jitter run, the bad input, the self-test of the other
# checks and the CI-sized upset runs with their self-test
run: build upsets-build $(CI_FRAMES)
	@failures=0; \
	$(MAKE) --no-print-directory ci || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory jitter || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory bad-input || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory self-test || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory upsets-ci || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory upsets-ci-registers || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory upsets-self-test || failures=$$((failures + 1)); \
	echo "proc bench: $$failures step(s) failed"; \
	test $$failures -eq 0

long: build $(LONG_FRAMES)
	$(MAKE) --no-print-directory simulate NAME=long FRAMES=$(LONG_FRAMES) \
	  RUN_PLUSARGS="+resets=$(LONG_RESETS) +max_report=100 $(PLUSARGS)"

# generated constants and model vectors
$(CONSTANTS) $(PACKAGE) &:
	cd $(ROOT) && $(PYTHON) -m model.generate --out $(GENERATED)

$(CI_FRAMES): $(CONSTANTS) $(HERE)/frames.py
	mkdir -p $(BUILD)/ci
	cd $(ROOT) && $(PYTHON) -m model.vectors --constants $(CONSTANTS) --events $(MIXED_EVENTS) \
	  --seed $(SEED) --kind mixed --mask-links $(MIXED_MASKS) --out $(BUILD)/ci/mixed
	cd $(ROOT) && $(PYTHON) -m model.vectors --constants $(CONSTANTS) --events $(FULL_EVENTS) \
	  --seed $(FULL_SEED) --kind mixed --full-occupancy --mask-links $(FULL_MASKS) --out $(BUILD)/ci/full
	$(PYTHON) $(HERE)/frames.py join $@ $(BUILD)/ci/mixed/frames.txt $(BUILD)/ci/full/frames.txt

$(LONG_FRAMES) $(UPSET_FRAMES): $(CONSTANTS)
	mkdir -p $(dir $@)
	cd $(ROOT) && $(PYTHON) -m model.vectors --constants $(CONSTANTS) --events $(LONG_EVENTS) \
	  --seed $(SEED) --kind mixed --mask-links $(LONG_MASKS) --out $(dir $@)

vectors:
	rm -f $(CI_FRAMES) $(LONG_FRAMES)
	$(MAKE) --no-print-directory $(CI_FRAMES)

# simulator
build: $(SIM)

$(SIM): $(SOURCES) $(HERE)/bench.vlt
	mkdir -p $(BUILD)
	@start=$$(date +%s); \
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(BUILD)/build.log; exit 1; }; \
	echo "build time $$(( $$(date +%s) - start )) s"
	grep -c '%Warning' $(BUILD)/build.log | xargs echo "verilator warnings:"

# The same bench with the library's upset hooks, in a build of its own
upsets-build: $(UPSET_SIM)

$(UPSET_SIM): $(SOURCES) $(HERE)/bench.vlt $(HERE)/upset_registry.cpp
	mkdir -p $(UPSET_BUILD)
	@start=$$(date +%s); \
	$(VERILATOR) $(VFLAGS) +define+UPSET_INJECTION -Mdir $(UPSET_BUILD)/obj $(SOURCES) \
	  $(HERE)/upset_registry.cpp > $(UPSET_BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(UPSET_BUILD)/build.log; exit 1; }; \
	echo "build time $$(( $$(date +%s) - start )) s"
	grep -c '%Warning' $(UPSET_BUILD)/build.log | xargs echo "verilator warnings:"

# One run: NAME, FRAMES, RUN_PLUSARGS. The step fails on a non-zero exit, a
# missing or failing summary line, or any simulator error in the log.
simulate:
	@start=$$(date +%s.%N); \
	$(RUN_SIM) +frames=$(FRAMES) +verilator+seed+$(SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000 \
	  $(RUN_PLUSARGS) \
	  > $(RUN_DIR)/$(NAME).log 2>&1; status=$$?; end=$$(date +%s.%N); \
	grep -E '^(FAIL|further|%Error|%Warning)|^     (expected|got)' $(RUN_DIR)/$(NAME).log | head -n 60; \
	echo "simulator errors and warnings: $$(grep -cE '^%(Error|Warning)' $(RUN_DIR)/$(NAME).log)"; \
	grep -E '^(reset |ring reads|bus passes|first finder|peak|A10|A7|tracks|model frames|idle frames|frames not|decisions missing|decision written|toggle jitter|quiet|other checks|simulated|upset)' \
	  $(RUN_DIR)/$(NAME).log; \
	awk -v s=$$start -v e=$$end 'BEGIN { printf "wall time %.1f s\n", e - s }'; \
	echo "$(NAME): $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RUN_DIR)/$(NAME).log || echo 'no summary line')"; \
	test $$status -eq 0 && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(RUN_DIR)/$(NAME).log \
	  && ! grep -qE '^%(Error|Warning)' $(RUN_DIR)/$(NAME).log

ci: build $(CI_FRAMES)
	$(MAKE) --no-print-directory simulate NAME=ci FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+resets=$(RESETS) $(PLUSARGS)"

# The CI run with every tick toggle seen 0 or 1 cycle late, drawn per frame.
# A toggle within a cycle of the counter must not realign the schedule.
jitter: build $(CI_FRAMES)
	$(MAKE) --no-print-directory simulate NAME=jitter FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+resets=$(RESETS) +toggle_jitter=$(JITTER_SEED) $(PLUSARGS)"

# One decision byte changed in a copy of the CI vectors must fail as exactly
# one more failure, reported for that frame, with a non-zero exit.
bad-input: build $(CI_FRAMES)
	@test -f $(BUILD)/ci.log || { echo "bad-input: needs the log of make ci"; exit 1; }
	$(PYTHON) $(HERE)/frames.py corrupt $(CI_FRAMES) $(BUILD)/bad_frames.txt --record decision \
	  --start 100 --avoid $(BUILD)/ci.log > $(BUILD)/bad_change.txt
	@cat $(BUILD)/bad_change.txt
	@$(SIM) +frames=$(BUILD)/bad_frames.txt +verilator+seed+$(SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000 \
	  +resets=$(RESETS) $(PLUSARGS) > $(BUILD)/bad.log 2>&1; status=$$?; \
	frame=$$(sed -n 's/^frame \([0-9]*\): .*/\1/p' $(BUILD)/bad_change.txt); \
	clean=$$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/\1/p' $(BUILD)/ci.log); \
	bad=$$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/\1/p' $(BUILD)/bad.log); \
	grep -A2 -F "FAIL frame $$frame: decision mismatch" $(BUILD)/bad.log; \
	echo "failures: $$clean in the clean run, $$bad with the changed byte"; \
	if test -n "$$frame" && test -n "$$clean" && test "$$bad" = "$$((clean + 1))" \
	  && test $$status -ne 0 && grep -qF "FAIL frame $$frame: decision mismatch" $(BUILD)/bad.log; then \
	  echo "bad-input: changed decision of frame $$frame reported, exit status $$status"; \
	else \
	  echo "bad-input: changed decision not reported as expected (exit status $$status)"; exit 1; \
	fi

# Every other check of the bench, each made to fail by a bad input or a
# wrong expectation. A case passes when the run exits non-zero and reports
# the failure named.
self-test: build $(CI_FRAMES)
	@failures=0; \
	for case in $(SELF_TESTS); do \
	  $(MAKE) --no-print-directory $$case || failures=$$((failures + 1)); \
	done; \
	echo "proc bench self-test: $$failures of $(words $(SELF_TESTS)) case(s) not caught"; \
	test $$failures -eq 0

# NAME, FRAMES, RUN_PLUSARGS and EXPECT, the text of the FAIL line looked for
expect-fail:
	@$(RUN_SIM) +frames=$(FRAMES) +verilator+seed+$(SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000 \
	  $(RUN_PLUSARGS) > $(RUN_DIR)/$(NAME).log 2>&1; status=$$?; \
	line=$$(grep '^FAIL' $(RUN_DIR)/$(NAME).log | grep -m1 -F -- "$(EXPECT)"); \
	if test $$status -ne 0 && test -n "$$line"; then \
	  echo "$(NAME): caught, $$(grep -c '^FAIL' $(RUN_DIR)/$(NAME).log) FAIL lines, first wanted: $$(echo "$$line" | cut -c1-110)"; \
	else \
	  echo "$(NAME): not caught (exit status $$status)"; exit 1; \
	fi

$(BUILD)/bad_%.txt: $(CI_FRAMES) $(HERE)/frames.py
	$(PYTHON) $(HERE)/frames.py corrupt $(CI_FRAMES) $@ --record $* --start 100 > $(BUILD)/bad_$*.change

bad-peak: build $(BUILD)/bad_peak.txt
	@cat $(BUILD)/bad_peak.change
	@$(MAKE) --no-print-directory expect-fail NAME=bad_peak FRAMES=$(BUILD)/bad_peak.txt \
	  EXPECT="$$(sed -n 's/^\(frame [0-9]* slot [0-9]*\): .*/\1/p' $(BUILD)/bad_peak.change): engine"

bad-track: build $(BUILD)/bad_track.txt
	@cat $(BUILD)/bad_track.change
	@$(MAKE) --no-print-directory expect-fail NAME=bad_track FRAMES=$(BUILD)/bad_track.txt \
	  EXPECT="$$(sed -n 's/^\(frame [0-9]* slot [0-9]*\): .*/\1/p' $(BUILD)/bad_track.change): lane"

# one bit of every valid segment of frame 120 flipped on the way from the ring
bad-segment: build $(CI_FRAMES)
	@$(MAKE) --no-print-directory expect-fail NAME=bad_segment FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+flip_frame=120" EXPECT="frame 120 pass 0: A10 bus, superlayer"

# a bench that takes the rings to close 300 ns after the last bit
bad-window: build $(CI_FRAMES)
	@$(MAKE) --no-print-directory expect-fail NAME=bad_window FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+ring_close_ns=300" EXPECT="ring read of frame"

# The tick boundary moves two proc cycles later from frame 150 on, which is
# outside the cycle either side that the sequencer takes as on time, so it
# realigns and the datapath drops the frames in flight.
bad-phase: build $(CI_FRAMES)
	@$(MAKE) --no-print-directory expect-fail NAME=bad_phase FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+jump_frame=150 +jump_cycles=2" EXPECT="the proc sequencer realigned"

# the tick stand-in presents frame number 150 again at the boundary of frame 151
bad-number: build $(CI_FRAMES)
	@$(MAKE) --no-print-directory expect-fail NAME=bad_number FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+repeat_frame=150" EXPECT="decision written again"

# a reset that the decision check is not told about
bad-hidden-reset: build $(CI_FRAMES)
	@$(MAKE) --no-print-directory expect-fail NAME=bad_hidden_reset FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+resets=90:95:2:0:1" EXPECT="no decision written"

# a correction flag raised without a read, which the count must not take
bad-count: build $(CI_FRAMES)
	@$(MAKE) --no-print-directory expect-fail NAME=bad_count FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+stray_correction=3000" EXPECT="ram_corrected_count"

# a bench that takes the reset to last 40 cycles longer than it does
bad-quiet: build $(CI_FRAMES)
	@$(MAKE) --no-print-directory expect-fail NAME=bad_quiet FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+reset_extend=40" EXPECT="while the proc logic is in reset"

# one reset copy released a cycle after the other two
bad-upset: build $(CI_FRAMES)
	@$(MAKE) --no-print-directory expect-fail NAME=bad_upset FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+resets=90:95:2:1" EXPECT="upset_count"

# Upsets spread over the long run and over the CI run, drawn from every
# protected bit or from the register and synchronizer copies alone (kinds 7).
# The postamble gives the scrub agents time for a full pass after the last
# upset.
UPSET_RUN = $(MAKE) --no-print-directory simulate RUN_SIM=$(UPSET_SIM) RUN_DIR=$(UPSET_BUILD)
UPSET_OPTIONS = +upset_seed=$(UPSET_SEED) +postamble=$(UPSET_POSTAMBLE) +uncounted=$(UNCOUNTED) $(PLUSARGS)

upsets: upsets-build $(UPSET_FRAMES)
	$(UPSET_RUN) NAME=upsets FRAMES=$(UPSET_FRAMES) \
	  RUN_PLUSARGS="+resets=$(LONG_RESETS) +max_report=100 +upsets=$(UPSETS) $(UPSET_OPTIONS)"

upsets-registers: upsets-build $(UPSET_FRAMES)
	$(UPSET_RUN) NAME=upsets_registers FRAMES=$(UPSET_FRAMES) \
	  RUN_PLUSARGS="+resets=$(LONG_RESETS) +max_report=100 +upsets=$(UPSETS) +upset_kinds=7 $(UPSET_OPTIONS)"

# Two register upsets in every upset cycle, each in a register of its own
upsets-pairs: upsets-build $(UPSET_FRAMES)
	$(UPSET_RUN) NAME=upsets_pairs FRAMES=$(UPSET_FRAMES) \
	  RUN_PLUSARGS="+resets=$(LONG_RESETS) +max_report=100 +upsets=$(UPSETS) +upset_kinds=7 +upset_burst=2 \
	  $(UPSET_OPTIONS)"

upsets-ci: upsets-build $(CI_FRAMES)
	$(UPSET_RUN) NAME=upsets_ci FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+resets=$(RESETS) +upsets=$(CI_UPSETS) $(UPSET_OPTIONS)"

upsets-ci-registers: upsets-build $(CI_FRAMES)
	$(UPSET_RUN) NAME=upsets_ci_registers FRAMES=$(CI_FRAMES) \
	  RUN_PLUSARGS="+resets=$(RESETS) +upsets=$(CI_UPSETS) +upset_kinds=7 $(UPSET_OPTIONS)"

upsets-self-test: upsets-build $(CI_FRAMES)
	@failures=0; \
	for case in $(UPSET_SELF_TESTS); do \
	  $(MAKE) --no-print-directory $$case || failures=$$((failures + 1)); \
	done; \
	echo "proc bench upset self-test: $$failures of $(words $(UPSET_SELF_TESTS)) case(s) not caught"; \
	test $$failures -eq 0

UPSET_EXPECT = $(MAKE) --no-print-directory expect-fail RUN_SIM=$(UPSET_SIM) RUN_DIR=$(UPSET_BUILD) FRAMES=$(CI_FRAMES)

# Two copies of the frame cycle register struck at once, which the vote can't
# mask. The counter moves under the pass on the bus, so its words are wrong.
# We look for that, because a move of one cycle is then kept as on time and
# only a larger one is realigned at the next boundary.
upsets-double: upsets-build $(CI_FRAMES)
	@$(UPSET_EXPECT) NAME=upsets_double EXPECT="A10 bus, superlayer" \
	  RUN_PLUSARGS="+resets=$(RESETS) +upsets=3 +upset_filter=sequencer.cycle_register +upset_copies=2"

# one engine copy upset left out of the expected count
upsets-skip-count: upsets-build $(CI_FRAMES)
	@$(UPSET_EXPECT) NAME=upsets_skip_count EXPECT="upset_count" \
	  RUN_PLUSARGS="+resets=$(RESETS) +upsets=20 +upset_filter=g_engine +upset_skip_count=1"

# one table write-back left out of the expected correction count
upsets-skip-correction: upsets-build $(CI_FRAMES)
	@$(UPSET_EXPECT) NAME=upsets_skip_correction EXPECT="ram_corrected_count" \
	  RUN_PLUSARGS="+resets=$(RESETS) +upsets=20 +upset_filter=table_ram +upset_skip_correction=1"

# two bits of one table word struck at once
upsets-ram-double: upsets-build $(CI_FRAMES)
	@$(UPSET_EXPECT) NAME=upsets_ram_double EXPECT="ram_uncorrectable_count" \
	  RUN_PLUSARGS="+resets=$(RESETS) +upsets=20 +upset_filter=table_ram +upset_copies=2"

# upsets in the count's own copies, with the bench wrongly expecting them uncounted
upsets-uncounted: upsets-build $(CI_FRAMES)
	@$(UPSET_EXPECT) NAME=upsets_uncounted EXPECT="upset_count" \
	  RUN_PLUSARGS="+resets=$(RESETS) +upsets=20 +upset_filter=dut.upsets.counter +uncounted=dut.upsets.counter"

clean:
	rm -rf $(BUILD) $(UPSET_BUILD)
