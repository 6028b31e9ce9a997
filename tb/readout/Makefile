# Readout unit testbench
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/tb/readout
BUILD := $(ROOT)/build/tb_readout
VERILATOR ?= verilator
export TMPDIR ?= /tmp

SEED ?= 1
FRAMES ?= 6000
LONG_FRAMES ?= 60000
PLUSARGS ?=

SELF_TESTS := word empty order tear count drop ghost

# Upsets are planted through these paths to the codeword arrays of the four ring banks and the
# event FIFO, found in the RTL after the bench was written.
MEMORIES ?= '-DRING_BANK0=dut.g_ring[0].bank_ram.memory' '-DRING_BANK1=dut.g_ring[1].bank_ram.memory' \
            '-DRING_BANK2=dut.g_ring[2].bank_ram.memory' '-DRING_BANK3=dut.g_ring[3].bank_ram.memory' \
            -DRING_WORDS=1024 -DFIFO_MEMORY=dut.fifo_ram.memory -DFIFO_WORDS=2048

LIBRARY := $(ROOT)/rtl/lib/secded_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/lib/*.sv)))
UNITS := $(sort $(wildcard $(ROOT)/rtl/readout/*.sv))
BENCH := $(HERE)/tb_readout.sv
SOURCES = $(ROOT)/rtl/pkg/trigger_pkg.sv $(LIBRARY) $(UNITS) $(BENCH)
SIM := $(BUILD)/obj/Vtb_readout

VFLAGS := --binary --timing --assert -Wall -Wno-fatal -j 3 --timescale 1ps/1ps --x-assign unique \
          --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module tb_readout \
          $(HERE)/bench.vlt

.PHONY: run long build lint ci late simulate self-test expect-fail clean $(SELF_TESTS)

# CI: the main run, a run with tracks and decisions as late as the accept latency allows, and the
# self-test of the checks
run: build
	@failures=0; \
	$(MAKE) --no-print-directory ci || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory late || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory self-test || failures=$$((failures + 1)); \
	echo "readout bench: $$failures step(s) failed"; \
	test $$failures -eq 0

long: build
	$(MAKE) --no-print-directory simulate NAME=long RUN_PLUSARGS="+frames=$(LONG_FRAMES) $(PLUSARGS)"

build: $(SIM)

$(SIM): $(SOURCES) $(HERE)/bench.vlt
	@test -n "$(UNITS)" || { echo "no RTL in rtl/readout"; exit 1; }
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) $(MEMORIES) -Mdir $(BUILD)/obj \
	  $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -n 40 $(BUILD)/build.log; exit 1; }
	grep -c '%Warning' $(BUILD)/build.log | xargs echo "verilator warnings:"

lint:
	$(VERILATOR) --lint-only -Wall --timing --top-module tb_readout $(HERE)/bench.vlt \
	  $(MEMORIES) $(SOURCES)

# One run: NAME and RUN_PLUSARGS. It fails on a non-zero exit, a missing or failing summary line,
# or any simulator error in the log.
simulate:
	@start=$$(date +%s.%N); \
	$(SIM) +verilator+seed+$(SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000 $(RUN_PLUSARGS) \
	  > $(BUILD)/$(NAME).log 2>&1; status=$$?; end=$$(date +%s.%N); \
	grep -E '^(FAIL|further|%Error|%Warning)' $(BUILD)/$(NAME).log | head -n 40; \
	grep -E '^(accepts|lost at|empty events of|events cut|planted|ram_corrected|words read|first cycle|simulated)' $(BUILD)/$(NAME).log; \
	awk -v s=$$start -v e=$$end 'BEGIN { printf "wall time %.1f s\n", e - s }'; \
	echo "$(NAME): $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$(NAME).log || echo 'no summary line')"; \
	test $$status -eq 0 && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/$(NAME).log \
	  && ! grep -qE '^%(Error|Warning)' $(BUILD)/$(NAME).log

ci: build
	@$(MAKE) --no-print-directory simulate NAME=ci RUN_PLUSARGS="+frames=$(FRAMES) $(PLUSARGS)"

late: build
	@$(MAKE) --no-print-directory simulate NAME=late SEED=2 \
	  RUN_PLUSARGS="+frames=1200 +track_offset=130 +decision_offset=148 +eth_ppm=-91 +jitter_ps=60 $(PLUSARGS)"

# Each case moves one expectation of the scoreboard or spoils one word on the way in, and must fail
# the run in the check named.
self-test: build
	@failures=0; \
	for case in $(SELF_TESTS); do \
	  $(MAKE) --no-print-directory $$case || failures=$$((failures + 1)); \
	done; \
	echo "readout bench self-test: $$failures of $(words $(SELF_TESTS)) case(s) not caught"; \
	test $$failures -eq 0

# NAME, RUN_PLUSARGS and EXPECT, the category of the FAIL line looked for. A run that names its own
# target failure must report that line.
expect-fail:
	@$(SIM) +verilator+seed+$(SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000 +max_report=100000 \
	  $(RUN_PLUSARGS) > $(BUILD)/$(NAME).log 2>&1; status=$$?; \
	target=$$(sed -n 's/^self-test target: //p' $(BUILD)/$(NAME).log | head -n 1); \
	line=$$(grep -m1 -E '^FAIL $(EXPECT):' $(BUILD)/$(NAME).log); \
	test -z "$$target" || line=$$(grep '^FAIL' $(BUILD)/$(NAME).log | grep -m1 -F -- "$$target"); \
	if test $$status -ne 0 && test -n "$$line"; then \
	  echo "$(NAME): caught, $$(grep -c '^FAIL' $(BUILD)/$(NAME).log) FAIL lines, wanted: $$(echo "$$line" | cut -c1-110)"; \
	else \
	  echo "$(NAME): not caught (exit status $$status, target '$$target')"; exit 1; \
	fi

# one expected word of the sixth full event flipped
word: build
	@$(MAKE) --no-print-directory expect-fail NAME=self_word RUN_PLUSARGS="+frames=600 +self_test=word" EXPECT="word"

# stale accepts taken to be in the ring
empty: build
	@$(MAKE) --no-print-directory expect-fail NAME=self_empty RUN_PLUSARGS="+frames=600 +self_test=empty" \
	  EXPECT="empty rule"

# two accepts swapped in the scoreboard
order: build
	@$(MAKE) --no-print-directory expect-fail NAME=self_order RUN_PLUSARGS="+frames=600 +self_test=order" EXPECT="order"

# one word of the eleventh full event lost on the way in
tear: build
	@$(MAKE) --no-print-directory expect-fail NAME=self_tear RUN_PLUSARGS="+frames=600 +self_test=tear" EXPECT="torn"

# one more corrected word expected than planted
count: build
	@$(MAKE) --no-print-directory expect-fail NAME=self_count RUN_PLUSARGS="+frames=1200 +self_test=count" EXPECT="ram_corrected"

# no accept of the burst allowed to be dropped
drop: build
	@$(MAKE) --no-print-directory expect-fail NAME=self_drop RUN_PLUSARGS="+frames=600 +self_test=drop" \
	  EXPECT="event_dropped"

# the accept sent during the tick reset expected as an event
ghost: build
	@$(MAKE) --no-print-directory expect-fail NAME=self_ghost RUN_PLUSARGS="+frames=1200 +self_test=ghost" \
	  EXPECT="order"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/*.log

# Line coverage of the CI and late runs, built apart from the CI simulator. Each run writes its
# own file in build/coverage for the merge in tb/top.
COVERAGE ?= $(ROOT)/build/coverage
COVERAGE_JOBS ?= 3
COVERAGE_VFLAGS = --binary --timing --assert --coverage-line -Wall -Wno-fatal -j $(COVERAGE_JOBS) --timescale 1ps/1ps \
                  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
                  --top-module tb_readout -CFLAGS -DVL_USER_STOP $(ROOT)/tb/top/coverage_stop.cpp $(HERE)/bench.vlt

.PHONY: coverage

coverage:
	rm -f $(COVERAGE)/readout.dat $(COVERAGE)/readout_late.dat
	@failures=0; \
	$(MAKE) --no-print-directory ci BUILD=$(COVERAGE)/readout VFLAGS='$(COVERAGE_VFLAGS)' \
	  PLUSARGS="+verilator+coverage+file+$(COVERAGE)/readout.dat $(PLUSARGS)" || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory late BUILD=$(COVERAGE)/readout VFLAGS='$(COVERAGE_VFLAGS)' \
	  PLUSARGS="+verilator+coverage+file+$(COVERAGE)/readout_late.dat $(PLUSARGS)" || failures=$$((failures + 1)); \
	for file in readout.dat readout_late.dat; do \
	  test -s $(COVERAGE)/$$file || { echo "readout coverage: no $$file written"; failures=$$((failures + 1)); }; \
	done; \
	echo "readout coverage: $$failures step(s) failed"; \
	test $$failures -eq 0
