# Register map testbench
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/tb/registers
BUILD := $(ROOT)/build/tb_registers
VERILATOR ?= verilator
export TMPDIR ?= /tmp

SEED ?= 1
PLUSARGS ?=
TIME_LIMIT ?= 300

SELF_TESTS := bad-value bad-status bad-forward bad-latency bad-count

RTL_DIRECTORY ?= $(ROOT)/rtl/registers
LIBRARY := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/flow/lib/library.f))
UNITS := $(sort $(wildcard $(RTL_DIRECTORY)/*.sv))
SOURCES = $(LIBRARY) $(UNITS) $(HERE)/tb_registers.sv
OBJ ?= $(BUILD)/obj
SIM := $(OBJ)/Vtb_registers

VFLAGS := --binary --timing --assert -Wall -Wno-fatal -j 3 --timescale 1ps/1ps --x-assign unique --x-initial unique \
          -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
          --top-module tb_registers $(HERE)/bench.vlt

.PHONY: run build ci self-test expect-fail lint clean $(SELF_TESTS)

# CI: the run and the self-test
run: build
	@failures=0; \
	$(MAKE) --no-print-directory ci || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory self-test || failures=$$((failures + 1)); \
	echo "registers bench: $$failures step(s) failed"; \
	test $$failures -eq 0

build: $(SIM)

$(SIM): $(SOURCES) $(HERE)/bench.vlt
	@test -n "$(UNITS)" || { echo "no RTL in $(RTL_DIRECTORY)"; exit 1; }
	mkdir -p $(BUILD)
	@start=$$(date +%s); \
	$(VERILATOR) $(VFLAGS) -Mdir $(OBJ) $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(BUILD)/build.log; exit 1; }; \
	echo "build time $$(( $$(date +%s) - start )) s"
	grep -c '%Warning' $(BUILD)/build.log | xargs echo "verilator warnings:"

lint:
	$(VERILATOR) --lint-only --timing -Wall --top-module tb_registers $(HERE)/bench.vlt $(SOURCES)

# One run: NAME and RUN_PLUSARGS. The step fails on a non-zero exit, a missing or failing summary
# line, or any simulator error in the log.
ci: build
	@start=$$(date +%s.%N); \
	timeout $(TIME_LIMIT) $(SIM) +verilator+seed+$(SEED) +verilator+rand+reset+2 $(PLUSARGS) \
	  > $(BUILD)/ci.log 2>&1; status=$$?; end=$$(date +%s.%N); \
	test $$status -ne 124 || echo "ci: timed out after $(TIME_LIMIT) s"; \
	grep -E '^(FAIL|further|%Error|%Warning|test )' $(BUILD)/ci.log | head -n 80; \
	grep -E '^(simulated|accesses in)' $(BUILD)/ci.log; \
	awk -v s=$$start -v e=$$end 'BEGIN { printf "wall time %.1f s\n", e - s }'; \
	echo "ci: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/ci.log || echo 'no summary line')"; \
	test $$status -eq 0 && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/ci.log \
	  && ! grep -qE '^%(Error|Warning)' $(BUILD)/ci.log

# Each check made to fail by a wrong expectation. A case passes when the run exits non-zero and
# reports the failure named.
self-test: build
	@failures=0; \
	for case in $(SELF_TESTS); do \
	  $(MAKE) --no-print-directory $$case || failures=$$((failures + 1)); \
	done; \
	echo "registers bench self-test: $$failures of $(words $(SELF_TESTS)) case(s) not caught"; \
	test $$failures -eq 0

# NAME, RUN_PLUSARGS and EXPECT, the text of the FAIL line looked for. The run stops at its tenth failure.
expect-fail:
	@timeout $(TIME_LIMIT) $(SIM) +verilator+seed+$(SEED) +verilator+rand+reset+2 $(RUN_PLUSARGS) \
	  +stop_after=10 > $(BUILD)/$(NAME).log 2>&1; status=$$?; \
	line=$$(grep '^FAIL' $(BUILD)/$(NAME).log | grep -m1 -F -- "$(EXPECT)"); \
	if test $$status -ne 0 && test -n "$$line"; then \
	  echo "$(NAME): caught, $$(grep -c '^FAIL' $(BUILD)/$(NAME).log) FAIL lines, first wanted: $$(echo "$$line" | cut -c1-120)"; \
	else \
	  echo "$(NAME): not caught (exit status $$status)"; exit 1; \
	fi

# board_id expected with bit 0 flipped
bad-value: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_value RUN_PLUSARGS="+skew=value" \
	  EXPECT="board_id read 000000: data 4c31544b, expected 4c31544a"

# status 0 expected for undecoded addresses
bad-status: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_status RUN_PLUSARGS="+skew=status" \
	  EXPECT="undecoded read 000009: status 1, expected 0"

# undecoded addresses expected to reach the proc block
bad-forward: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_forward RUN_PLUSARGS="+skew=forward" \
	  EXPECT="never reached the proc target"

# every access expected within one cycle
bad-latency: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_latency RUN_PLUSARGS="+skew=latency" \
	  EXPECT="cycles, at most 1 allowed"

# one more upset expected in every counter check
bad-count: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_count RUN_PLUSARGS="+skew=count" \
	  EXPECT="upset_count at start read 000004: data 00000000, expected 00000001"

clean:
	rm -rf $(BUILD)

# Line coverage of the CI run, built apart from the CI simulator, written to build/coverage for
# the merge in tb/top
COVERAGE ?= $(ROOT)/build/coverage
COVERAGE_JOBS ?= 3
COVERAGE_CONFIG := $(COVERAGE)/registers/coverage.vlt
COVERAGE_VFLAGS = --binary --timing --assert --coverage-line -Wall -Wno-fatal -j $(COVERAGE_JOBS) --timescale 1ps/1ps \
                  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
                  --top-module tb_registers -CFLAGS -DVL_USER_STOP $(ROOT)/tb/top/coverage_stop.cpp $(HERE)/bench.vlt \
                  $(COVERAGE_CONFIG)

.PHONY: coverage

# Verilator 5.046 writes C++ that does not compile (__Vfork_2__sync not declared) when the bench's
# fork blocks carry line coverage, so the bench file is left without it.
coverage:
	rm -f $(COVERAGE)/registers.dat
	mkdir -p $(dir $(COVERAGE_CONFIG))
	printf '`verilator_config\ncoverage_off -file "*/tb/registers/tb_registers.sv"\n' > $(COVERAGE_CONFIG)
	@status=0; \
	$(MAKE) --no-print-directory ci BUILD=$(COVERAGE)/registers VFLAGS='$(COVERAGE_VFLAGS)' \
	  PLUSARGS="+verilator+coverage+file+$(COVERAGE)/registers.dat $(PLUSARGS)" || status=1; \
	test -s $(COVERAGE)/registers.dat || { echo "registers coverage: no registers.dat written"; status=1; }; \
	test $$status -eq 0
