# Spy unit testbench
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/tb/spy
BUILD := $(ROOT)/build/tb_spy
VERILATOR ?= verilator
export TMPDIR ?= /tmp

SEED ?= 1
PLUSARGS ?=
TIME_LIMIT ?= 150
JOBS ?= 3

SELF_TESTS := bad-entry bad-held bad-port bad-stream-word bad-status bad-control bad-timeout \
              bad-live bad-latency bad-free bad-refused bad-hold bad-hold-short bad-played \
              bad-boundary bad-count-end bad-cycle bad-first bad-scrub bad-pass bad-double bad-flag \
              bad-cut bad-first-access bad-mismatch bad-unannounced

LIBRARY := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/flow/lib/library.f))
UNITS := $(sort $(wildcard $(ROOT)/rtl/spy/*.sv))
SOURCES = $(ROOT)/rtl/pkg/trigger_pkg.sv $(LIBRARY) $(UNITS) $(HERE)/tb_spy.sv
SIM := $(BUILD)/obj/Vtb_spy

# The library's upset hooks are built in, because the bench plants memory
# errors and register upsets through them and watches the port A writes.
VFLAGS := --binary --timing --assert -Wall -Wno-fatal -j $(JOBS) --timescale 1ps/1ps \
          --x-assign unique --x-initial unique +define+UPSET_INJECTION \
          -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
          --top-module tb_spy $(HERE)/bench.vlt

.PHONY: run build ci self-test expect-fail lint clean $(SELF_TESTS)

# CI: the run and the self-test
run: build
	@failures=0; \
	$(MAKE) --no-print-directory ci || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory self-test || failures=$$((failures + 1)); \
	echo "spy bench: $$failures step(s) failed"; \
	test $$failures -eq 0

build: $(SIM)

$(SIM): $(SOURCES) $(HERE)/bench.vlt $(HERE)/registry.cpp
	@test -f $(ROOT)/rtl/spy/spy_unit.sv || { echo "no spy_unit in rtl/spy"; exit 1; }
	mkdir -p $(BUILD)
	@start=$$(date +%s); \
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/obj $(SOURCES) $(HERE)/registry.cpp > $(BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(BUILD)/build.log; exit 1; }; \
	echo "build time $$(( $$(date +%s) - start )) s"
	grep -c '%Warning' $(BUILD)/build.log | xargs echo "verilator warnings:"

lint:
	$(VERILATOR) --lint-only --timing -Wall +define+UPSET_INJECTION --top-module tb_spy $(HERE)/bench.vlt $(SOURCES)

# The whole bench. It fails on a non-zero exit, a missing or failing summary
# line, or any simulator error in the log.
ci: build
	@start=$$(date +%s.%N); \
	timeout $(TIME_LIMIT) $(SIM) +seed=$(SEED) +verilator+seed+$(SEED) +verilator+rand+reset+2 $(PLUSARGS) \
	  > $(BUILD)/ci.log 2>&1; status=$$?; end=$$(date +%s.%N); \
	test $$status -ne 124 || echo "ci: timed out after $(TIME_LIMIT) s"; \
	grep -E '^(FAIL|note|%Error|%Warning|test |memory hook|upsets:|idle read)' $(BUILD)/ci.log | head -n 100; \
	grep -E '^simulated' $(BUILD)/ci.log; \
	awk -v s=$$start -v e=$$end 'BEGIN { printf "wall time %.1f s\n", e - s }'; \
	echo "ci: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/ci.log || echo 'no summary line')"; \
	test $$status -eq 0 && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/ci.log \
	  && ! grep -qE '^%(Error|Warning)' $(BUILD)/ci.log

# Each planted fault must fail its run with the failure named.
self-test: build
	@failures=0; \
	for case in $(SELF_TESTS); do \
	  $(MAKE) --no-print-directory $$case || failures=$$((failures + 1)); \
	done; \
	echo "spy bench self-test: $$failures of $(words $(SELF_TESTS)) case(s) not caught"; \
	test $$failures -eq 0

# NAME, RUN_PLUSARGS and EXPECT, the text of the FAIL line looked for
expect-fail:
	@timeout $(TIME_LIMIT) $(SIM) +seed=$(SEED) +verilator+seed+$(SEED) +verilator+rand+reset+2 $(RUN_PLUSARGS) \
	  > $(BUILD)/$(NAME).log 2>&1; status=$$?; \
	line=$$(grep '^FAIL' $(BUILD)/$(NAME).log | grep -m1 -F -- "$(EXPECT)"); \
	if test $$status -ne 0 && test $$status -ne 124 && test -n "$$line"; then \
	  echo "$(NAME): caught, $$(grep -c '^FAIL' $(BUILD)/$(NAME).log) FAIL lines, first wanted: $$(echo "$$line" | cut -c1-120)"; \
	else \
	  echo "$(NAME): not caught (exit status $$status)"; exit 1; \
	fi

# the reference reads entry e + 1 where the host reads entry e
bad-entry: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_entry RUN_PLUSARGS="+only=record_ring +skew=entry" \
	  EXPECT="FAIL record ring:"

# the peak stage expected to follow the peaks of its own cycle
bad-held: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_held RUN_PLUSARGS="+only=registers +skew=held" \
	  EXPECT="differs from the peaks of the cycle before"

# one port A record write more expected per entry
bad-port: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_port RUN_PLUSARGS="+only=record_ring +skew=port" \
	  EXPECT="FAIL port A:"

# the frame spy's words expected one stream cycle late
bad-stream-word: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_stream_word RUN_PLUSARGS="+only=record_ring +skew=stream_word" \
	  EXPECT="outside its record cycles"

# count reached expected inverted in spy_status
bad-status: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_status RUN_PLUSARGS="+only=record_counts +skew=status" \
	  EXPECT="FAIL registers: spy_status"

# spy_control read back expected with the count plus one
bad-control: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_control RUN_PLUSARGS="+only=registers +skew=control" \
	  EXPECT="FAIL registers: spy_control"

# the host giving up on an access after two cycles
bad-timeout: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_timeout RUN_PLUSARGS="+only=registers +skew=timeout" \
	  EXPECT="not answered"

# the peak stage strobes expected in the cycle of the tap
bad-live: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_live RUN_PLUSARGS="+only=registers +skew=live" \
	  EXPECT="peak stage strobes"

# spy accesses expected within 4 cycles instead of 21
bad-latency: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_latency RUN_PLUSARGS="+only=host_record +skew=latency" \
	  EXPECT="took"

# reads expected one or two cycles after a free cycle
bad-free: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_free RUN_PLUSARGS="+only=host_record +skew=free" \
	  EXPECT="after a stream cycle"

# memory writes to a recording or playing spy expected to be taken
bad-refused: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_refused RUN_PLUSARGS="+only=refused +skew=refused" \
	  EXPECT="FAIL refused writes:"

# the hold expected one frame longer than eight
bad-hold: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_hold RUN_PLUSARGS="+only=refused +skew=hold" \
	  EXPECT="FAIL hold: playback_hold low"

# the hold expected to end one frame early
bad-hold-short: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_hold_short RUN_PLUSARGS="+only=refused +skew=hold_short" \
	  EXPECT="FAIL hold: playback_hold high"

# the played flag expected inverted against the hold
bad-played: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_played RUN_PLUSARGS="+only=refused +skew=played" \
	  EXPECT="played flag"

# the frame spy's record entry expected one frame late
bad-boundary: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_boundary RUN_PLUSARGS="+only=boundary +skew=boundary" \
	  EXPECT="FAIL mode boundary: frame spy"

# the count's end expected one frame before the control write meets it
bad-count-end: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_count_end RUN_PLUSARGS="+only=boundary +skew=count_end" \
	  EXPECT="match neither outcome"

# played frame and peak words expected one stream cycle off
bad-cycle: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_cycle RUN_PLUSARGS="+only=playback +skew=cycle" \
	  EXPECT="(played)"

# entries compared with the first recording two entries on
bad-first: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_first RUN_PLUSARGS="+only=playback +skew=first" \
	  EXPECT="differ from the first recording"

# one correction more expected than single errors planted
bad-scrub: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_scrub RUN_PLUSARGS="+only=scrub +skew=scrub" \
	  EXPECT="corrections counted for 3 single errors"

# one uncorrectable report more expected per scrub pass
bad-pass: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_pass RUN_PLUSARGS="+only=scrub +skew=pass" \
	  EXPECT="uncorrectable reports in one pass"

# status 0 expected for a word with a double error
bad-double: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_double RUN_PLUSARGS="+only=scrub +skew=double" \
	  EXPECT="with a double error read"

# the uncorrectable bit of spy_status expected inverted
bad-flag: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_flag RUN_PLUSARGS="+only=scrub +skew=flag" \
	  EXPECT="uncorrectable bit"

# words of an entry cut by a reset expected written
bad-cut: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_cut RUN_PLUSARGS="+only=reset +skew=cut" \
	  EXPECT="FAIL reset:"

# the first access after a reset expected one cycle slower than idle
bad-first-access: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_first_access RUN_PLUSARGS="+only=registers,reset +skew=first_access" \
	  EXPECT="first cycle after reset took"

# two mismatch cycles expected per register upset
bad-mismatch: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_mismatch RUN_PLUSARGS="+only=upsets +skew=mismatch" \
	  EXPECT="FAIL upsets:"

# register upsets not announced to the mismatch check
bad-unannounced: build
	@$(MAKE) --no-print-directory expect-fail NAME=bad_unannounced RUN_PLUSARGS="+only=upsets +skew=unannounced" \
	  EXPECT="without an upset"

clean:
	rm -rf $(BUILD)
