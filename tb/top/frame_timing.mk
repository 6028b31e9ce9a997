# Link eye and frame timing cases of the top-level testbench

# Clean bit boundaries: no drift, so no probe may fail and no frame be lost.
CLEAN_EVENTS ?= 60
CLEAN_JITTERS ?= 0 15
CLEAN_PLUSARGS := +clean_links +readout_check +drift_ps_per_us=0 +drift_span_ps=0

# Idle frames after the model frames, enough for every accepted event to
# leave the RGMII port (3.6 us each)
TIMING_POSTAMBLE ?= 100

# Mid-run resync: frame numbers at the resync, and three early and three
# late links (last bit of the earliest pair after the boundary, ps).
RESYNC_EVENTS ?= 64
RESYNC_BEFORE ?= 24
RESYNC_NUMBERS ?= 1301 2442 700
RESYNC_ACCEPTS ?= -20,0,1,2,4
RESYNC_DELAYS ?= -96000,6000,-46000,-33000,20000,35000
RESYNC_PLUSARGS := +readout_check +drift_ps_per_us=0 +drift_span_ps=0 +link_delay_ps=$(RESYNC_DELAYS)

# Slot phase moved 1 to 3 ticks later in the slot of frame SHIFT_FRAME. Each
# link stays inside the window against both the old and the new boundary.
SHIFT_EVENTS ?= 96
SHIFT_BEFORE ?= 64
SHIFT_FRAME ?= -40
SHIFT_ACCEPTS ?= -60,-10,-5,0,3,8
SHIFT_IGNORED ?= -55,-47
SHIFT_TICKS ?= 1 2 3
SHIFT_DELAYS_1 ?= -74000,-50000,-27000,-4000,20000,42000
SHIFT_DELAYS_2 ?= -49000,-31000,-13000,6000,24000,42000
SHIFT_DELAYS_3 ?= -24000,-11000,2000,16000,29000,42000
SHIFT_PLUSARGS := +readout_check +drift_ps_per_us=0 +drift_span_ps=0

# Toggle resolution: one system PLL output drawn 0 or N ps late at every
# rising edge, so that a synchronizer of frame_toggle takes the toggle at one
# clock edge or the next, at random from frame to frame. The split runs start
# the edge-clock dividers one edge later, so the link clocks rise on the tick
# edges as they can in the device, and draw the tick clock 1 ps late. The
# midway run keeps the link clocks half a link cycle (4,166 ps) after the tick
# edges, where the bench starts them otherwise, and draws the tick clock
# 4,167 ps late. The proc clock rises on every fourth tick edge and is drawn
# 1 ps late. Links sit around the fast/middle split (tick_split, midway_split),
# the slow/middle split (slow_split) or over the whole window (proc_spread).
# Pair skew is kept below 0.4 ns, so every pair's last bit comes within
# 0.4 ns of its link delay, and the six delays of a split cover 7.5 of the
# 8.33 ns of a link cycle. The divider phase moves the local boundary and the
# word register by the same half link cycle, so the splits lie at the same
# arrivals at both phases.
TOGGLE_EVENTS ?= 200
TOGGLE_CASES ?= tick_split slow_split midway_split proc_spread
TOGGLE_TICK_LATE ?= +clkdivf_phase=1 +pll_late=system_pll:2:1
TOGGLE_MIDWAY_LATE ?= +pll_late=system_pll:2:4167
TOGGLE_PROC_LATE ?= +pll_late=system_pll:1:1
TOGGLE_FAST_DELAYS ?= 500,2000,3500,5000,6500,8000
TOGGLE_SLOW_DELAYS ?= -66000,-64400,-62800,-61200,-59600,-58000
TOGGLE_SPREAD_DELAYS ?= -96000,-80000,-40000,-20000,20000,44000
TOGGLE_PLUSARGS := $(CLEAN_PLUSARGS) +jitter_ps=15 +skew_bits=0 +pll_late_seed=$(SEED)

.PHONY: clean-eye early-resync phase-shift toggle-jitter frame-timing

frame-timing:
	@failures=0; \
	$(MAKE) --no-print-directory clean-eye || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory early-resync || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory phase-shift || failures=$$((failures + 1)); \
	$(MAKE) --no-print-directory toggle-jitter || failures=$$((failures + 1)); \
	echo "top bench frame timing: $$failures step(s) failed"; \
	test $$failures -eq 0

# The runs of one target share a stimulus and go side by side. Each run's
# own status is collected, so a failed run fails the target.
clean-eye: build-top
	$(MAKE) --no-print-directory stimulus NAME=clean_eye EVENTS_NOW=$(CLEAN_EVENTS) PREAMBLE_NOW=$(PREAMBLE)
	@pids=""; for jitter in $(CLEAN_JITTERS); do \
	  ln -sfn clean_eye $(BUILD)/clean_eye_$$jitter; \
	  $(MAKE) --no-print-directory simulate SIM=$(TOP_SIM) NAME=clean_eye_$$jitter \
	    PLUSARGS="$(CLEAN_PLUSARGS) +jitter_ps=$$jitter $(PLUSARGS)" > $(BUILD)/clean_eye_$$jitter.summary 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failures=0; for pid in $$pids; do wait $$pid || failures=$$((failures + 1)); done; \
	for jitter in $(CLEAN_JITTERS); do cat $(BUILD)/clean_eye_$$jitter.summary; done; \
	echo "clean-eye: $$failures of $(words $(CLEAN_JITTERS)) runs failed"; \
	test $$failures -eq 0

early-resync: build-top
	$(MAKE) --no-print-directory stimulus NAME=resync_source EVENTS_NOW=$(RESYNC_EVENTS) PREAMBLE_NOW=$(PREAMBLE) \
	  KIND=signal POSTAMBLE=$(TIMING_POSTAMBLE)
	@for number in $(RESYNC_NUMBERS); do \
	  $(PYTHON) $(HERE)/frame_timing.py --source $(BUILD)/resync_source --out $(BUILD)/resync_$$number \
	    --before $(RESYNC_BEFORE) --track-frames 0,2,4 --accept-frames=$(RESYNC_ACCEPTS) --resync-number $$number \
	    || exit 1; \
	done
	@pids=""; for number in $(RESYNC_NUMBERS); do \
	  $(MAKE) --no-print-directory simulate SIM=$(TOP_SIM) NAME=resync_$$number \
	    PLUSARGS="$(RESYNC_PLUSARGS) $(PLUSARGS)" > $(BUILD)/resync_$$number.summary 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failures=0; for pid in $$pids; do wait $$pid || failures=$$((failures + 1)); done; \
	for number in $(RESYNC_NUMBERS); do cat $(BUILD)/resync_$$number.summary; done; \
	echo "early-resync: $$failures of $(words $(RESYNC_NUMBERS)) runs failed"; \
	test $$failures -eq 0

phase-shift: build-top
	$(MAKE) --no-print-directory stimulus NAME=shift_source EVENTS_NOW=$(SHIFT_EVENTS) PREAMBLE_NOW=$(PREAMBLE) \
	  POSTAMBLE=$(TIMING_POSTAMBLE)
	@for ticks in $(SHIFT_TICKS); do \
	  $(PYTHON) $(HERE)/frame_timing.py --source $(BUILD)/shift_source --out $(BUILD)/shift_$$ticks \
	    --before $(SHIFT_BEFORE) --accept-frames=$(SHIFT_ACCEPTS) --ignored-accepts=$(SHIFT_IGNORED) \
	    --shift=$(SHIFT_FRAME):$$ticks || exit 1; \
	done
	@pids=""; for ticks in $(SHIFT_TICKS); do \
	  case $$ticks in 1) delays=$(SHIFT_DELAYS_1);; 2) delays=$(SHIFT_DELAYS_2);; *) delays=$(SHIFT_DELAYS_3);; esac; \
	  $(MAKE) --no-print-directory simulate SIM=$(TOP_SIM) NAME=shift_$$ticks \
	    PLUSARGS="$(SHIFT_PLUSARGS) +link_delay_ps=$$delays $(PLUSARGS)" > $(BUILD)/shift_$$ticks.summary 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failures=0; for pid in $$pids; do wait $$pid || failures=$$((failures + 1)); done; \
	for ticks in $(SHIFT_TICKS); do cat $(BUILD)/shift_$$ticks.summary; done; \
	echo "phase-shift: $$failures of $(words $(SHIFT_TICKS)) runs failed"; \
	test $$failures -eq 0

# A run that asks for a late PLL output fails unless the model took it. A
# split run fails unless some link saw its synchronized toggle at two frame
# cycles of its own counter, and the proc run unless the proc sequencer did.
toggle-jitter: build-top
	$(MAKE) --no-print-directory stimulus NAME=toggle_jitter EVENTS_NOW=$(TOGGLE_EVENTS) PREAMBLE_NOW=$(PREAMBLE)
	@pids=""; for case in $(TOGGLE_CASES); do \
	  case $$case in \
	    tick_split) late="$(TOGGLE_TICK_LATE)"; delays=$(TOGGLE_FAST_DELAYS); watch="link [0-5]";; \
	    slow_split) late="$(TOGGLE_TICK_LATE)"; delays=$(TOGGLE_SLOW_DELAYS); watch="link [0-5]";; \
	    midway_split) late="$(TOGGLE_MIDWAY_LATE)"; delays=$(TOGGLE_FAST_DELAYS); watch="link [0-5]";; \
	    proc_spread) late="$(TOGGLE_PROC_LATE)"; delays=$(TOGGLE_SPREAD_DELAYS); watch="proc";; \
	    *) echo "toggle-jitter: unknown case $$case"; exit 1;; \
	  esac; \
	  ln -sfn toggle_jitter $(BUILD)/toggle_$$case; \
	  { $(MAKE) --no-print-directory simulate SIM=$(TOP_SIM) NAME=toggle_$$case \
	      PLUSARGS="$(TOGGLE_PLUSARGS) $$late +link_delay_ps=$$delays $(PLUSARGS)"; status=$$?; \
	    log=$(BUILD)/toggle_$$case.log; \
	    pll=$$(echo "$$late" | sed -n 's/.*+pll_late=[^:]*:\([0-3]\):.*/\1/p'); \
	    grep -E "^(pll_late|clkdivf_phase|clocks|proc toggle):" $$log; \
	    if test -n "$$pll" && ! grep -qE "^pll_late: .* output $$pll rising edges" $$log; then \
	      echo "toggle_$$case: no PLL output took $$late"; status=1; \
	    fi; \
	    if ! grep -qE "^$$watch toggle: frame cycle [0-9]+ in [0-9]+, " $$log; then \
	      echo "toggle_$$case: the $${watch% *} toggle was seen at one frame cycle only"; status=1; \
	    fi; \
	    exit $$status; } > $(BUILD)/toggle_$$case.summary 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failures=0; for pid in $$pids; do wait $$pid || failures=$$((failures + 1)); done; \
	for case in $(TOGGLE_CASES); do cat $(BUILD)/toggle_$$case.summary; done; \
	echo "toggle-jitter: $$failures of $(words $(TOGGLE_CASES)) runs failed"; \
	test $$failures -eq 0

$(TOP_SIM) $(SHELL_SIM) $(ORACLE_SIM): $(HERE)/timing_cases.svh
$(TOP_SIM): $(HERE)/readout_probes.svh
