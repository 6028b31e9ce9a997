# MAC testbench
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/tb/eth
BUILD := $(ROOT)/build/tb_eth
PYTHON ?= python3
VERILATOR ?= verilator
export TMPDIR ?= /tmp

SEED ?= 1
SCALE ?= 2
ROUNDS ?= 3
PLUSARGS ?=
TIME_LIMIT ?= 300

SELF_TESTS := bad-reply bad-arp bad-operation bad-readout bad-preamble bad-fcs bad-padding bad-gap \
              bad-ttl bad-ip-checksum bad-udp-checksum bad-count bad-quiet bad-spacing bad-register

STIMULUS := $(BUILD)/stimulus.txt
EXPECTED := $(BUILD)/expected.txt
OBJ ?= $(BUILD)/obj
SIM := $(OBJ)/Vtb_eth

RTL_DIRECTORY ?= $(ROOT)/rtl/eth
LIBRARY := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/flow/lib/library.f))
UNITS := $(filter %_pkg.sv,$(sort $(wildcard $(RTL_DIRECTORY)/*.sv))) \
         $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIRECTORY)/*.sv)))
SOURCES = $(LIBRARY) $(UNITS) $(HERE)/tb_eth.sv

VFLAGS := --binary --timing --assert -Wall -Wno-fatal -j 3 --timescale 1ps/1ps --x-assign unique --x-initial unique \
          -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
          --top-module tb_eth $(HERE)/bench.vlt

.PHONY: run build vectors ci self-test expect-fail lint clean $(SELF_TESTS)

# CI: the run and the self-test
run: build
	@failures=0; \
	$(MAKE) --no-print-directory ci || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory self-test || failures=$$((failures + 1)); \
	echo "eth bench: $$failures step(s) failed"; \
	test $$failures -eq 0

vectors: $(STIMULUS)

$(STIMULUS) $(EXPECTED) &: $(HERE)/traffic.py
	mkdir -p $(BUILD)
	$(PYTHON) $(HERE)/traffic.py generate --seed $(SEED) --scale $(SCALE) --rounds $(ROUNDS) \
	  --stimulus $(STIMULUS) --expected $(EXPECTED)

# simulator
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
	$(VERILATOR) --lint-only --timing -Wall --top-module tb_eth $(HERE)/bench.vlt $(SOURCES)

# One run: NAME, EXPECTED_FILE, RUN_PLUSARGS. The step fails on a non-zero exit, a missing or
# failing summary line, or any simulator error in the log.
simulate:
	@start=$$(date +%s.%N); \
	timeout $(TIME_LIMIT) $(SIM) +stimulus=$(STIMULUS) +expected=$(EXPECTED_FILE) +verilator+seed+$(SEED) \
	  +verilator+rand+reset+2 $(RUN_PLUSARGS) > $(BUILD)/$(NAME).log 2>&1; status=$$?; end=$$(date +%s.%N); \
	test $$status -ne 124 || echo "$(NAME): timed out after $(TIME_LIMIT) s"; \
	grep -E '^(FAIL|further|%Error|%Warning)' $(BUILD)/$(NAME).log | head -n 60; \
	grep -E '^(sync |frames sent|bus operations|events taken|resets:|simulated)' $(BUILD)/$(NAME).log; \
	awk -v s=$$start -v e=$$end 'BEGIN { printf "wall time %.1f s\n", e - s }'; \
	echo "$(NAME): $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$(NAME).log || echo 'no summary line')"; \
	test $$status -eq 0 && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/$(NAME).log \
	  && ! grep -qE '^%(Error|Warning)' $(BUILD)/$(NAME).log

ci: build $(STIMULUS)
	@$(MAKE) --no-print-directory simulate NAME=ci EXPECTED_FILE=$(EXPECTED) RUN_PLUSARGS="$(PLUSARGS)"

# Every check made to fail by a bad input or a wrong expectation. A case passes when the run exits
# non-zero and reports the failure named.
self-test: build $(STIMULUS)
	@failures=0; \
	for case in $(SELF_TESTS); do \
	  $(MAKE) --no-print-directory $$case || failures=$$((failures + 1)); \
	done; \
	echo "eth bench self-test: $$failures of $(words $(SELF_TESTS)) case(s) not caught"; \
	test $$failures -eq 0

# NAME, EXPECTED_FILE, RUN_PLUSARGS and EXPECT, the text of the FAIL line looked for. The run stops at
# its tenth failure.
expect-fail:
	@timeout $(TIME_LIMIT) $(SIM) +stimulus=$(STIMULUS) +expected=$(EXPECTED_FILE) +verilator+seed+$(SEED) \
	  +verilator+rand+reset+2 $(RUN_PLUSARGS) +stop_after=10 > $(BUILD)/$(NAME).log 2>&1; status=$$?; \
	line=$$(grep '^FAIL' $(BUILD)/$(NAME).log | grep -m1 -F -- "$(EXPECT)"); \
	if test $$status -ne 0 && test -n "$$line"; then \
	  echo "$(NAME): caught, $$(grep -c '^FAIL' $(BUILD)/$(NAME).log) FAIL lines, first wanted: $$(echo "$$line" | cut -c1-120)"; \
	else \
	  echo "$(NAME): not caught (exit status $$status)"; exit 1; \
	fi

# bad copies of the expected answers
$(BUILD)/bad_%.txt: $(EXPECTED) $(HERE)/traffic.py
	$(PYTHON) $(HERE)/traffic.py corrupt $(EXPECTED) $@ --kind $(subst -,:,$*) > $(BUILD)/bad_$*.change

bad-reply: build $(BUILD)/bad_reply.txt
	@cat $(BUILD)/bad_reply.change
	@$(MAKE) --no-print-directory expect-fail NAME=bad_reply EXPECTED_FILE=$(BUILD)/bad_reply.txt \
	  EXPECT="reply to frame $$(sed -n 's/^frame \([0-9]*\):.*/\1/p' $(BUILD)/bad_reply.change), byte"

bad-arp: build $(BUILD)/bad_arp.txt
	@cat $(BUILD)/bad_arp.change
	@$(MAKE) --no-print-directory expect-fail NAME=bad_arp EXPECTED_FILE=$(BUILD)/bad_arp.txt \
	  EXPECT="ARP reply differs from the one expected for frame $$(sed -n 's/^frame \([0-9]*\):.*/\1/p' $(BUILD)/bad_arp.change)"

bad-operation: build $(BUILD)/bad_reply-operation.txt
	@cat $(BUILD)/bad_reply-operation.change
	@$(MAKE) --no-print-directory expect-fail NAME=bad_operation EXPECTED_FILE=$(BUILD)/bad_reply-operation.txt \
	  EXPECT="expected operation 0 of frame $$(sed -n 's/^frame \([0-9]*\):.*/\1/p' $(BUILD)/bad_reply-operation.change)"

# one bit of word 3 of the first full event expected wrong
bad-readout: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_readout EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=readout" EXPECT="differs from the event taken: word 3"

bad-preamble: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_preamble EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=preamble" EXPECT="preamble byte 7"

bad-fcs: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_fcs EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=fcs" EXPECT=": FCS"

bad-padding: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_padding EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=padding" EXPECT="padding byte"

# a gap of 100,000 idle cycles demanded before every frame
bad-gap: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_gap EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=gap" EXPECT="idle cycles before a frame"

bad-ttl: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_ttl EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=ttl" EXPECT=": TTL"

bad-ip-checksum: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_ip_checksum EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=ip_checksum" EXPECT="IPv4 header checksum"

bad-udp-checksum: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_udp_checksum EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=udp_checksum" EXPECT="UDP checksum"

# one more bad frame expected at every synchronization point
bad-count: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_count EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=count" EXPECT="frames counted"

# each eth_tx reset taken to last 1,000 cycles longer than it does
bad-quiet: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_quiet EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=quiet" EXPECT="event_ready while the eth_tx logic is in reset"

# 1,000 idle cycles demanded between two bus operations
bad-spacing: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_spacing EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=spacing" EXPECT="cycles after the last bus_done, at least 1000 expected"

# the reg_ answer expected a cycle late
bad-register: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_register EXPECTED_FILE=$(EXPECTED) \
	  RUN_PLUSARGS="+skew=register" EXPECT="cycles after the request, expected 3"

clean:
	rm -rf $(BUILD)

# Line coverage of the CI run, built apart from the CI simulator, written to build/coverage for
# the merge in tb/top
COVERAGE ?= $(ROOT)/build/coverage
COVERAGE_JOBS ?= 3
COVERAGE_VFLAGS = --binary --timing --assert --coverage-line -Wall -Wno-fatal -j $(COVERAGE_JOBS) --timescale 1ps/1ps \
                  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
                  --top-module tb_eth -CFLAGS -DVL_USER_STOP $(ROOT)/tb/top/coverage_stop.cpp $(HERE)/bench.vlt

.PHONY: coverage

coverage:
	rm -f $(COVERAGE)/eth.dat
	@status=0; \
	$(MAKE) --no-print-directory ci BUILD=$(COVERAGE)/eth VFLAGS='$(COVERAGE_VFLAGS)' \
	  PLUSARGS="+verilator+coverage+file+$(COVERAGE)/eth.dat $(PLUSARGS)" || status=1; \
	test -s $(COVERAGE)/eth.dat || { echo "eth coverage: no eth.dat written"; status=1; }; \
	test $$status -eq 0
