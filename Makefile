include tools/tools.mk
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

BUILD_DIR ?= build/stx
ECO_DIR ?= build/eco
DESIGN_JSON ?= design.json
FUNC_SDC = constraints/stx_func.sdc
RTL = $(wildcard rtl/*.sv)
export BUILD_DIR

.PHONY: release eco-source ci ci-released ci-function ci-eco-function ci-dpll3 synth floorplan scan pdn global place route power-grid ci-place ci-early ci-equiv \
  check-floorplan test-check-floorplan picture clean cts droute gds final-report \
  layout-picture clock-check test-clock-check routed-clock-check eco-routed-clock-check test-routed-clock-check views check-views test-check-views check-eco-views worst-paths digests signoff signoff-base signoff-eco signoff-base-checks \
  signoff-eco-checks

# The landing check: the bench, its coverage and mutants on the RTL, then the flow through global placement with
# its constraint, floorplan and equivalence checks. The derivative's part runs beside the released levels' part.
ci:
	@mkdir -p build
	$(MAKE) ci-dpll3 > build/ci-dpll3.log 2>&1 & derivative=$$!; \
	$(MAKE) ci-released; released=$$?; \
	wait $$derivative; derivative_status=$$?; \
	tail -n 40 build/ci-dpll3.log; \
	echo "ci-released: $$released, ci-dpll3: $$derivative_status"; \
	test $$released = 0 && test $$derivative_status = 0

ci-released: ci-function ci-eco-function reset-x test-reset-x marker-latency test-marker-latency test-bench-faults ci-place ci-early ci-equiv scan-shift test-scan-shift \
  reset-x-gate clock-gates test-clock-gates check-pin-order check-feed-points

# The derivative's function checks with the proofs of its second draw's survivors and the reset proof's case, and its
# flow through global placement with the early sign-off and the floorplan and scan check.
ci-dpll3:
	signoff run signoff/stx_dpll3.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-dpll3-function -j 8
	$(DPLL3_MAKE) mutant-equiv-dpll-reset test-mutant-equiv-dpll-reset mutant-equiv-lane-good-frames-gate
	$(DPLL3_MAKE) SIGNOFF_CONFIG=signoff/stx_dpll3.toml ci-early check-floorplan

ci-function:
	signoff run signoff/stx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8

# The ECO revision's bench and coverage on its patched sources.
ci-eco-function: $(ECO_DIR)/design.json
	signoff run signoff/stx_eco.toml --only design,bench,coverage --out build/signoff/ci-eco-function -j 8

# The three-channel derivative: any target of a level, built under build/dpll3 from its design file with its
# level's layout settings (make dpll3-place, make dpll3-gds).
DPLL3_DIR = build/dpll3
DPLL3_MAKE = $(MAKE) BUILD_DIR=$(DPLL3_DIR) DESIGN_JSON=designs/stx_dpll3.json FLOW_SETTINGS=flow/stx_dpll3.tcl \
  CHECK_DIR=$(DPLL3_DIR)/checks

dpll3-%:
	$(DPLL3_MAKE) $*

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/1_floorplan.odb
scan: $(BUILD_DIR)/2_scan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global: $(BUILD_DIR)/4_global.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/7_groute.odb
droute: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
final-report: $(BUILD_DIR)/final_timing.txt
layout-picture: $(BUILD_DIR)/layout.png

$(BUILD_DIR)/synth.v: $(DESIGN_JSON) $(RTL) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(BUILD_DIR)
	$(SYNTH) tools/synth.tcl $(DESIGN_JSON) $(BUILD_DIR) $(FUNC_SDC) 2>&1 | tee $(BUILD_DIR)/synth.log

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/settings.tcl flow/load.tcl $(FLOW_SETTINGS)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/1_floorplan.log; test -f $@

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_floorplan.odb flow/scan.tcl
	$(PNR) flow/scan.tcl 2>&1 | tee $(BUILD_DIR)/2_scan.log; test -f $@

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_scan.odb flow/pdn.tcl
	$(PNR) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/3_pdn.log; test -f $@

$(BUILD_DIR)/4_global.odb: $(BUILD_DIR)/3_pdn.odb flow/global_place.tcl flow/sram_registers.tcl flow/port_registers.tcl flow/stitch.tcl $(FUNC_SDC)
	$(PNR) flow/global_place.tcl 2>&1 | tee $(BUILD_DIR)/4_global.log; test -f $@

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_global.odb flow/detail_place.tcl flow/channel_cells.tcl $(FUNC_SDC)
	$(PNR) flow/detail_place.tcl 2>&1 | tee $(BUILD_DIR)/5_place.log; test -f $@

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/5_place.odb flow/clock_tree.tcl flow/clock_report.tcl flow/channel_cells.tcl \
  $(FUNC_SDC)
	$(PNR) flow/clock_tree.tcl 2>&1 | tee $(BUILD_DIR)/6_cts.log; test -f $@

$(BUILD_DIR)/7_groute.odb: $(BUILD_DIR)/6_cts.odb flow/global_route.tcl flow/channel_cells.tcl
	$(PNR) flow/global_route.tcl 2>&1 | tee $(BUILD_DIR)/7_groute.log; test -f $@

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/7_groute.odb flow/detail_route.tcl
	$(PNR) flow/detail_route.tcl 2>&1 | tee $(BUILD_DIR)/8_route.log; test -f $@

# The routed block streamed with the layouts of the cells and the SRAMs.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/stream.py
	klayout -zz -rd source=$(BUILD_DIR)/final.def -rd target=$@ -r flow/stream.py 2>&1 | tee $(BUILD_DIR)/stream.log
	test -f $@

# Timing of the routed block on extracted wires, at both corners.
$(BUILD_DIR)/final_timing.txt: $(BUILD_DIR)/final.odb flow/final_report.tcl
	$(PNR) flow/final_report.tcl 2>&1 | tee $(BUILD_DIR)/final_report.log; test -s $@

$(BUILD_DIR)/layout.png: $(BUILD_DIR)/final.odb flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 8 -exit flow/layout_picture.tcl 2>&1 \
	  | tee $(BUILD_DIR)/layout_picture.log
	test -s $@

# Clock arrival at the registers on port paths, at both corners, and the case that must fail.
clock-check: $(BUILD_DIR)/6_cts.odb
	for corner in slow fast; do \
	  CORNER=$$corner $(PNR) flow/clock_report.tcl 2>&1 | tee $(BUILD_DIR)/clock_check_$$corner.log; \
	  grep -q '^CLOCK CHECK PASS$$' $(BUILD_DIR)/clock_check_$$corner.log || exit 1; \
	done

test-clock-check: $(BUILD_DIR)/6_cts.odb
	CHECK_CASE=tests/cases/port_register_late_clock.tcl $(PNR) flow/clock_report.tcl 2>&1 \
	  | tee $(BUILD_DIR)/clock_check_case.log || true
	grep -q '^FAIL core_clk: .* from the mean arrival' $(BUILD_DIR)/clock_check_case.log
	grep -q '^CLOCK CHECK FAIL' $(BUILD_DIR)/clock_check_case.log

# The clock check again on the routed layout, with the views' extraction, at both corners: the insertion delays and
# port-register spread that the integration notes give. `make eco-routed-clock-check` reads the ECO's layout, and
# `make dpll3-routed-clock-check` the derivative's.
define routed_clock_check
	for corner in slow fast; do \
	  BUILD_DIR=$(1) CORNER=$$corner $(PNR) flow/routed_clock_check.tcl 2>&1 | tee $(1)/routed_clock_check_$$corner.log; \
	  grep -q '^CLOCK CHECK PASS$$' $(1)/routed_clock_check_$$corner.log || exit 1; \
	done
endef

routed-clock-check: views
	$(call routed_clock_check,$(BUILD_DIR))

eco-routed-clock-check: eco-views
	$(call routed_clock_check,$(ECO_DIR))

test-routed-clock-check: views
	CHECK_CASE=tests/cases/port_register_late_clock.tcl CORNER=slow $(PNR) flow/routed_clock_check.tcl 2>&1 \
	  | tee $(BUILD_DIR)/routed_clock_check_case.log || true
	grep -q '^FAIL core_clk: .* from the mean arrival' $(BUILD_DIR)/routed_clock_check_case.log
	grep -q '^CLOCK CHECK FAIL' $(BUILD_DIR)/routed_clock_check_case.log

# Hand-off views. Each corner's timing model is written in a session of its own, since a model written with several
# corners loaded takes the slow clock-to-output. The writer leaves the derates out of the delay arcs, so each model
# gets them from the functional constraints before it becomes the corner's view.
define write_views
	@mkdir -p $(1)/views
	BUILD_DIR=$(1) $(PNR) flow/views.tcl 2>&1 | tee $(1)/views.log
	for corner in slow typ fast; do \
	  BUILD_DIR=$(1) CORNER=$$corner $(PNR) flow/timing_model.tcl 2>&1 | tee $(1)/views_$$corner.log; \
	  test -s $(1)/stx_$${corner}_model.lib || exit 1; \
	  python3 scripts/derate_liberty.py $(FUNC_SDC) $(1)/stx_$${corner}_model.lib $(1)/views/stx_$$corner.lib || exit 1; \
	done
	BUILD_DIR=$(1) $(PNR) flow/views_shift.tcl 2>&1 | tee $(1)/views_shift.log
	test -s $(1)/views/stx_shift.sdc
	cp $(1)/final.gds $(1)/views/stx.gds
endef

views: $(BUILD_DIR)/final.gds
	$(call write_views,$(BUILD_DIR))

# The Liberty views against the flat timing of their layout, at each corner: every output's latest and earliest
# arrival, every budgeted input's setup and hold slack, and each clock's latest and earliest arrival at its registers
# and SRAMs, from the clock pin with the ports' driver and loads. The model must agree within 10 ps, which its table
# interpolation takes. The case is the slow model as written, without derates, which must fail.
VIEWS_TOLERANCE = 0.010
define read_views
	python3 scripts/views_top.py $(1)/views/stx.v stx $(1)/views_top.v
	for corner in slow typ fast; do \
	  for reading in flat model; do \
	    BUILD_DIR=$(1) CORNER=$$corner READING=$$reading $(PNR) flow/views_read.tcl > $(1)/views_read_$${corner}_$$reading.log 2>&1 || exit 1; \
	  done; \
	  python3 scripts/compare_views.py $(1)/views_read_$${corner}_flat.tsv $(1)/views_read_$${corner}_model.tsv \
	    $(1)/views/stx_$$corner.lib $(VIEWS_TOLERANCE) | tee $(1)/views_check_$$corner.txt || exit 1; \
	done
endef

define read_views_case
	BUILD_DIR=$(1) CORNER=slow READING=model MODEL=$(1)/stx_slow_model.lib TABLE=$(1)/views_read_case.tsv \
	  $(PNR) flow/views_read.tcl > $(1)/views_read_case.log 2>&1
	! python3 scripts/compare_views.py $(1)/views_read_slow_flat.tsv $(1)/views_read_case.tsv \
	  $(1)/stx_slow_model.lib $(VIEWS_TOLERANCE) | tee $(1)/views_check_case.txt
	grep -q '^output_late .*over the tolerance' $(1)/views_check_case.txt
endef

check-views: views
	$(call read_views,$(BUILD_DIR))

test-check-views: check-views
	$(call read_views_case,$(BUILD_DIR))

# From a clean checkout to the GDS of each level, then the project's own checks and the whole sign-off of each.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for the sign-off's record check.
# The levels' sign-off runs go one after the other: side by side two of them need more than the 47 GB of the machine
# here, where the kernel ended the ECO revision's run twice (Runs: Release 1.0, and Closure of both revisions).
# LEVELS names the levels; release 1.1 runs `make signoff LEVELS=stx_dpll3` with `make check-released-layouts`.
# `make signoff-base` and `make signoff-eco` run one revision.
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
LEVELS ?= stx stx_eco stx_dpll3
level_dir = $(if $(filter stx_eco,$(1)),$(ECO_DIR),$(if $(filter stx_dpll3,$(1)),$(DPLL3_DIR),$(BUILD_DIR)))
level_checks = $(if $(filter stx_eco,$(1)),signoff-eco-checks digests,$(if $(filter stx_dpll3,$(1)),signoff-dpll3-checks,signoff-base-checks digests))

signoff: marker-latency test-marker-latency $(sort $(foreach level,$(LEVELS),$(call level_checks,$(level))))
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  > $(call level_dir,$(level))/signoff.log 2>&1 || true;)
	tail -n 1 $(foreach level,$(LEVELS),$(call level_dir,$(level))/signoff.log)
	$(foreach level,$(LEVELS),tail -n 1 $(call level_dir,$(level))/signoff.log | grep -qE '^SIGNOFF (PASS|OPEN)' &&) true

# Release 1.0: the release bars on the build that `make signoff` made (run it first, at the same commit).
# Each level writes to its own folder under build/release, so a sign-off run on the same build is left alone.
# The bars leave out the kit's extra DRC rules at this size and the extra bench; an open item fails.
RELEASE_DIR ?= build/release
release: $(BUILD_DIR)/final.gds $(ECO_DIR)/final.gds
	@mkdir -p $(RELEASE_DIR)
	signoff run signoff/stx.toml --release -j $(SIGNOFF_CORES) --out $(RELEASE_DIR)/stx > $(RELEASE_DIR)/stx.log 2>&1 || true
	signoff run signoff/stx_eco.toml --release -j $(SIGNOFF_CORES) --out $(RELEASE_DIR)/stx_eco > $(RELEASE_DIR)/stx_eco.log 2>&1 || true
	tail -n 1 $(RELEASE_DIR)/stx.log $(RELEASE_DIR)/stx_eco.log
	tail -n 1 $(RELEASE_DIR)/stx.log | grep -qE '^SIGNOFF PASS'
	tail -n 1 $(RELEASE_DIR)/stx_eco.log | grep -qE '^SIGNOFF PASS'

# The base revision's own checks on the derivative's layout, under build/dpll3.
.PHONY: level-checks signoff-dpll3-checks
level-checks: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final_timing.txt $(BUILD_DIR)/layout.png check-floorplan clock-check \
  clock-gates-final views check-views test-check-views scan-shift-final reset-x reset-x-gate

signoff-dpll3-checks:
	$(DPLL3_MAKE) level-checks mutant-equiv-dpll-reset test-mutant-equiv-dpll-reset mutant-equiv-lane-good-frames-gate

signoff-base: signoff-base-checks
	signoff run signoff/stx.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_DIR)/signoff.log
	tail -n 1 $(BUILD_DIR)/signoff.log | grep -qE '^SIGNOFF (PASS|OPEN)'

signoff-base-checks: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final_timing.txt $(BUILD_DIR)/layout.png check-floorplan \
  clock-check test-clock-check clock-gates-final views check-views test-check-views scan-shift scan-shift-final test-scan-shift reset-x reset-x-gate \
  test-reset-x mutant-equiv-echo-refresh mutant-equiv-echo-read-done mutant-equiv-lane-frame-end test-mutant-equiv

# The worst core-clock paths of both revisions, on sign-off's own extraction from the folders of sign-off runs on the
# same layouts: setup at the slow corner and hold at the fast one, with the kit's library that sign-off reads, and the
# load that the ECO added on each net of its ten worst setup paths.
BASE_SIGNOFF ?= build/signoff/stx
ECO_SIGNOFF ?= build/signoff/stx_eco
define worst_paths
	BUILD_DIR=$(1) SPEF=$(2)/parasitics/slow_1p08V_125C.spef CORNER=slow LIBRARY=kit $(PNR) flow/worst_paths.tcl \
	  > $(1)/worst_paths_slow_kit.log 2>&1
	BUILD_DIR=$(1) SPEF=$(2)/parasitics/fast_1p32V_m40C.spef CORNER=fast LIBRARY=kit $(PNR) flow/worst_paths.tcl \
	  > $(1)/worst_paths_fast_kit.log 2>&1
endef

worst-paths: $(BUILD_DIR)/final.odb $(ECO_DIR)/final.odb
	$(call worst_paths,$(BUILD_DIR),$(BASE_SIGNOFF))
	$(call worst_paths,$(ECO_DIR),$(ECO_SIGNOFF))
	BUILD_DIR=$(BUILD_DIR) SPEF=$(BASE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  PATHS="$(ECO_DIR)/worst_paths_slow_kit.txt $(BUILD_DIR)/worst_paths_slow_kit.txt" \
	  LOADS=$(BUILD_DIR)/path_loads.tsv ENDS=$(BUILD_DIR)/path_ends.tsv $(PNR) flow/path_loads.tcl > $(BUILD_DIR)/path_loads.log 2>&1
	BUILD_DIR=$(ECO_DIR) SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  PATHS="$(ECO_DIR)/worst_paths_slow_kit.txt $(BUILD_DIR)/worst_paths_slow_kit.txt" \
	  LOADS=$(ECO_DIR)/path_loads.tsv ENDS=$(ECO_DIR)/path_ends.tsv $(PNR) flow/path_loads.tcl > $(ECO_DIR)/path_loads.log 2>&1
	python3 scripts/path_loads.py $(ECO_DIR)/worst_paths_slow_kit.txt $(ECO_DIR)/path_loads.tsv $(ECO_DIR)/path_ends.tsv \
	  $(BUILD_DIR)/path_loads.tsv $(BUILD_DIR)/path_ends.tsv | tee $(ECO_DIR)/path_loads.txt
	tail -n 1 $(BUILD_DIR)/worst_paths_*.txt $(ECO_DIR)/worst_paths_*.txt

# The three levels rebuilt to GDS against release 1.3's digests: each DEF byte for byte, and each GDS with its write
# times set to zero, since a stream carries the time it was written. tests/release_1_2.digests holds release 1.2's,
# which a checkout of b0cd504 reproduces. The case moves one cell of the base layout by one site, which must show in
# its DEF and its GDS.
RELEASE_DIGESTS = tests/release_1_3.digests
MOVED_DIR = $(CHECK_DIR)/moved_cell
RELEASED_LAYOUTS = eco.def=$(ECO_DIR)/final.def dpll3.def=$(DPLL3_DIR)/final.def eco.gds=$(ECO_DIR)/final.gds \
  dpll3.gds=$(DPLL3_DIR)/final.gds

.PHONY: check-released-layouts test-check-released-layouts dpll3-layout
dpll3-layout:
	$(DPLL3_MAKE) gds

check-released-layouts: $(BUILD_DIR)/final.gds $(ECO_DIR)/final.gds dpll3-layout
	@mkdir -p $(CHECK_DIR)
	python3 scripts/compare_digests.py $(RELEASE_DIGESTS) base.def=$(BUILD_DIR)/final.def base.gds=$(BUILD_DIR)/final.gds \
	  $(RELEASED_LAYOUTS) | tee $(CHECK_DIR)/released_layouts.txt

test-check-released-layouts: $(BUILD_DIR)/final.gds $(ECO_DIR)/final.gds dpll3-layout
	@mkdir -p $(MOVED_DIR)
	awk '!done && match($$0, /\+ PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 11, RLENGTH - 12) + 480; \
	  $$0 = substr($$0, 1, RSTART + 10) x substr($$0, RSTART + RLENGTH - 1); done = 1 } 1' \
	  $(BUILD_DIR)/final.def > $(MOVED_DIR)/final.def
	klayout -zz -rd source=$(MOVED_DIR)/final.def -rd target=$(MOVED_DIR)/final.gds -r flow/stream.py > $(MOVED_DIR)/stream.log 2>&1
	! python3 scripts/compare_digests.py $(RELEASE_DIGESTS) base.def=$(MOVED_DIR)/final.def base.gds=$(MOVED_DIR)/final.gds \
	  $(RELEASED_LAYOUTS) | tee $(MOVED_DIR)/compare.txt
	grep -q '^base.def .*differs' $(MOVED_DIR)/compare.txt
	grep -q '^base.gds .*differs' $(MOVED_DIR)/compare.txt

# The power of the base revision and the derivative with every channel locked: the sign-off's power check on the
# activity of the bench's dpll run, a study beside the sign-off figure, whose workload run leaves the channels idle.
.PHONY: locked-power
locked-power: $(BUILD_DIR)/final.gds
	$(DPLL3_MAKE) gds
	for level in stx stx_dpll3; do \
	  signoff run signoff/$${level}_locked_power.toml --only power -j 4 --out build/signoff/$${level}_locked_power \
	    > build/$${level}_locked_power.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR) +power|^figures' build/$${level}_locked_power.log; \
	done

# Digests of both revisions' layouts: the DEF's MD5, and the GDS's SHA-256 with its write times set to zero, since
# the stream carries the time it was written.
digests: $(BUILD_DIR)/final.gds $(ECO_DIR)/final.gds dpll3-layout
	md5sum $(BUILD_DIR)/final.def $(ECO_DIR)/final.def $(DPLL3_DIR)/final.def | tee build/digests.txt
	python3 scripts/gds_digest.py $(BUILD_DIR)/final.gds $(ECO_DIR)/final.gds $(DPLL3_DIR)/final.gds | tee -a build/digests.txt

# Grid connectivity and the static drop on the placed cells.
power-grid: $(BUILD_DIR)/5_place.odb
	$(PNR) flow/power_grid.tcl 2>&1 | tee $(BUILD_DIR)/power_grid.log
	! grep -E '^\[ERROR' $(BUILD_DIR)/power_grid.log

# Through global placement, then the checks that CI holds every landing to. A constraint that matches nothing
# shows as a warning while the constraints are read.
ci-place: $(BUILD_DIR)/4_global.odb
	$(PNR) flow/ci_checks.tcl 2>&1 | tee $(BUILD_DIR)/ci_checks.log
	! awk '/^SDC BEGIN$$/,/^SDC END$$/' $(BUILD_DIR)/ci_checks.log | grep -E 'not found|does nothing|matches nothing'
	grep -q '^CI CHECKS PASS$$' $(BUILD_DIR)/ci_checks.log
	$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log
	grep -q '^FLOORPLAN CHECK PASS$$' $(BUILD_DIR)/check_floorplan.log
	CHECK_SETTINGS=tests/cases/routing_above_metal5.tcl $(PNR) flow/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD_DIR)/check_floorplan_case.log || true
	grep -q '^FAIL signal routing reaches TopMetal1$$' $(BUILD_DIR)/check_floorplan_case.log

# Constraints and taps by the sign-off's early run, on the layout after scan stitching.
SIGNOFF_CONFIG ?= signoff/stx.toml
ci-early: $(BUILD_DIR)/4_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_global.def 2>&1 | tee $(BUILD_DIR)/ci_early.log
	tail -n 1 $(BUILD_DIR)/ci_early.log | grep -q '^SIGNOFF PARTIAL'

# The netlist after scan stitching against the RTL, in functional mode.
ci-equiv: $(BUILD_DIR)/4_global.odb
	$(EQUIV_RUN) $(DESIGN_JSON) $(BUILD_DIR)/4_global.v $(BUILD_DIR)/equiv $(BUILD_DIR)/stages

check-floorplan: $(BUILD_DIR)/4_global.odb
	$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log
	grep -q '^FLOORPLAN CHECK PASS$$' $(BUILD_DIR)/check_floorplan.log

# The check must fail on the case kept for it.
test-check-floorplan: $(BUILD_DIR)/4_global.odb
	CHECK_SETTINGS=tests/cases/routing_above_metal5.tcl $(PNR) flow/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD_DIR)/check_floorplan_case.log || true
	grep -q '^FAIL signal routing reaches TopMetal1$$' $(BUILD_DIR)/check_floorplan_case.log
	grep -q '^FLOORPLAN CHECK FAIL' $(BUILD_DIR)/check_floorplan_case.log

picture: $(BUILD_DIR)/7_groute.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 8 -exit flow/picture.tcl 2>&1 | tee $(BUILD_DIR)/picture.log
	test -s $(BUILD_DIR)/7_groute_congestion.png

clean:
	rm -rf $(BUILD_DIR)

# PROJECT CHECKS
CHECK_DIR = build/checks

.PHONY: scan-shift scan-shift-final test-scan-shift reset-x reset-x-gate test-reset-x pin-order check-pin-order feed-points \
  check-feed-points

# Every chain flushed in shift mode on the stitched netlist, with lengths traced from it against the chain report.
scan-shift: $(BUILD_DIR)/4_global.odb
	$(SIM_SCAN) $(BUILD_DIR)/4_global.v $(BUILD_DIR)/scan_chains.txt $(CHECK_DIR)/scan_shift

# The same on the routed netlist, whose chain links carry hold buffers and delay cells.
scan-shift-final: $(BUILD_DIR)/final.odb
	$(SIM_SCAN) $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt $(CHECK_DIR)/scan_shift_final

# The check must fail on both cases kept for it.
test-scan-shift: $(BUILD_DIR)/4_global.odb
	! $(SIM_SCAN) $(BUILD_DIR)/4_global.v $(BUILD_DIR)/scan_chains.txt $(CHECK_DIR)/scan_shift_enable_low \
	  tests/cases/scan_enable_low.txt
	grep -q '^FAIL chain 0: cycle' $(CHECK_DIR)/scan_shift_enable_low/sim.log
	! $(SIM_SCAN) $(BUILD_DIR)/4_global.v $(BUILD_DIR)/scan_chains.txt $(CHECK_DIR)/scan_shift_chain_open \
	  tests/cases/scan_chain_open.txt
	grep -q '^FAIL chain 0: net .* reaches 0 scan inputs' $(CHECK_DIR)/scan_shift_chain_open/chains.log

# CLOCK GATES
# The gates, the flops behind them and the instance count, on the stitched and the routed netlist. Every gate must
# have a functional enable, scan_en as its test enable, and at least the smallest group behind it.
.PHONY: clock-gates clock-gates-final test-clock-gates

clock-gates: $(BUILD_DIR)/4_global.odb
	mkdir -p $(CHECK_DIR)
	python3 scripts/clock_gates.py $(BUILD_DIR)/4_global.v --report $(CHECK_DIR)/clock_gates.txt

clock-gates-final: $(BUILD_DIR)/final.odb
	mkdir -p $(CHECK_DIR)
	python3 scripts/clock_gates.py $(BUILD_DIR)/final.v --report $(CHECK_DIR)/clock_gates_final.txt

# The check must fail on a gate whose enable is tied high.
test-clock-gates: $(BUILD_DIR)/4_global.odb
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/clock_gate_enable_tied.sed $(BUILD_DIR)/4_global.v > $(CHECK_DIR)/clock_gate_enable_tied.v
	! python3 scripts/clock_gates.py $(CHECK_DIR)/clock_gate_enable_tied.v > $(CHECK_DIR)/clock_gate_enable_tied.log
	grep -q '^FAIL .*: enable is constant' $(CHECK_DIR)/clock_gate_enable_tied.log

# No output unknown after both resets, from an all-X start with idle inputs.
reset-x: $(DESIGN_JSON) $(RTL)
	$(SIM_RESET_X) $(DESIGN_JSON) $(CHECK_DIR)/reset_x

# The same on the stitched netlist. In functional mode each scan output shows its chain's last register, which may
# have no reset.
reset-x-gate: $(BUILD_DIR)/4_global.odb
	$(SIM_RESET_X) -n $(BUILD_DIR)/4_global.v -a scan_out $(DESIGN_JSON) $(CHECK_DIR)/reset_x_gate

# The check must fail on the case kept for it.
test-reset-x: $(DESIGN_JSON) $(RTL)
	! $(SIM_RESET_X) -p tests/cases/active_no_reset.patch $(DESIGN_JSON) $(CHECK_DIR)/reset_x_case
	grep -q '^FAIL tbus_status unknown' $(CHECK_DIR)/reset_x_case/sim.log

# MARKER LATENCY
# The bench's workload run with a probe bound into it, on the RTL of each level. The probe pairs every marker of the
# line card's model with the edge that loads its lane's stamp register, and every latency must be 3 cycles. The bench's
# own figure comes from RX_CAPTURE, which the design rebuilds from the stamp, so the measured latency is the probe's.
MARKER_LATENCY_LEVELS = stx:$(DESIGN_JSON):$(CHECK_DIR)/marker_latency \
  stx_eco:$(ECO_DIR)/design.json:$(CHECK_DIR)/eco_marker_latency \
  stx_dpll3:designs/stx_dpll3.json:$(DPLL3_DIR)/checks/marker_latency
MARKER_LATENCY_CASE = tests/cases/marker_stamp_late.patch

.PHONY: marker-latency test-marker-latency

marker-latency: $(DESIGN_JSON) designs/stx_dpll3.json $(ECO_DIR)/design.json $(RTL) tb/stx_marker_probe.sv
	status=0; \
	for entry in $(MARKER_LATENCY_LEVELS); do \
	  IFS=: read -r level design out <<< "$$entry"; \
	  echo "$$level"; \
	  $(SIM_MARKER_LATENCY) $$design $$out || status=1; \
	done; \
	for entry in $(MARKER_LATENCY_LEVELS); do \
	  IFS=: read -r level design out <<< "$$entry"; \
	  echo "$$level: $$(cat $$out/summary.txt 2>/dev/null || echo 'no result')"; \
	done; \
	exit $$status

# The case loads the stamp one edge late with the same value, which the bench passes with its figure of 3. The probe
# must fail it with a latency of 4.
test-marker-latency: $(DESIGN_JSON) $(RTL) tb/stx_marker_probe.sv $(MARKER_LATENCY_CASE)
	! $(SIM_MARKER_LATENCY) -p $(MARKER_LATENCY_CASE) $(DESIGN_JSON) $(CHECK_DIR)/marker_latency_case
	grep -q '^marker latency: [1-9][0-9]* markers measured, largest 4 cycles' $(CHECK_DIR)/marker_latency_case/sim.log
	grep -q '^MARKER LATENCY FAIL' $(CHECK_DIR)/marker_latency_case/sim.log
	@echo "marker latency case: the probe fails on the late stamp load"

# BENCH FAULTS
# One-line faults of the RTL that passed every run of the bench before its run test=ports checked for them. The run
# must pass on the RTL and fail on each fault with the error of the check that catches it.
BENCH_FAULT_DIR = $(CHECK_DIR)/bench_faults
BENCH_FAULT_DPLL = tests/cases/mutant_dpll_addend_z_ones.patch
BENCH_FAULT_LANE = tests/cases/mutant_lane_clear_bit1.patch

.PHONY: test-bench-faults

test-bench-faults: $(DESIGN_JSON) $(RTL) $(wildcard tb/*) $(BENCH_FAULT_DPLL) $(BENCH_FAULT_LANE)
	$(SIM_BENCH) $(DESIGN_JSON) $(BENCH_FAULT_DIR)/rtl +test=ports
	! $(SIM_BENCH) -p $(BENCH_FAULT_DPLL) $(DESIGN_JSON) $(BENCH_FAULT_DIR)/dpll_addend_z_ones +test=ports
	grep -q '^ERROR .*PHASE_ERROR .* no recent frame predicts it exactly' $(BENCH_FAULT_DIR)/dpll_addend_z_ones/sim.log
	! $(SIM_BENCH) -p $(BENCH_FAULT_LANE) $(DESIGN_JSON) $(BENCH_FAULT_DIR)/lane_clear_bit1 +test=ports
	grep -q '^ERROR .*ECHO_VALID 00000000 after writes with bit 2 set and CONTROL writes without it' \
	  $(BENCH_FAULT_DIR)/lane_clear_bit1/sim.log
	@echo "bench faults: test=ports passes on the RTL and fails on both faults"

# SURVIVING MUTANTS
# A survivor of the sign-off's mutant check that changes no output from reset is kept as a patch of the RTL. The
# patched RTL is synthesized in a folder of its own, and its netlist must be proved equal to the RTL from reset. The
# echo engine's mutant is proved on that unit alone, whose one clock lets its reset be held over clock ticks.
MUTANT_DIR = $(CHECK_DIR)/mutants

define mutant_netlist
	rm -rf $(2)
	mkdir -p $(2)/source
	cp -r rtl $(2)/source/
	patch -s -d $(2)/source -p1 < $(1)
	sed -e 's#"rtl/#"$(2)/source/rtl/#' -e '0,/"top": "[a-z_]*"/s//"top": "$(3)"/' $(DESIGN_JSON) > $(2)/design.json
	$(SYNTH) tools/synth.tcl $(2)/design.json $(2)/synth $(FUNC_SDC) > $(2)/synth.log 2>&1
endef

.PHONY: mutant-equiv mutant-equiv-echo-refresh mutant-equiv-echo-read-done mutant-equiv-lane-frame-end \
  mutant-equiv-lane-tag mutant-equiv-lane-good-frames-gate test-mutant-equiv

mutant-equiv: mutant-equiv-echo-refresh mutant-equiv-echo-read-done mutant-equiv-lane-frame-end mutant-equiv-lane-tag \
  mutant-equiv-lane-good-frames-gate

# A survivor of the derivative's second draw, whose lane unit is the base revision's.
mutant-equiv-lane-good-frames-gate: tests/cases/mutant_lane_good_frames_gate_open.patch $(DESIGN_JSON) $(RTL) tools/synth.tcl
	$(call mutant_netlist,$<,$(MUTANT_DIR)/lane_good_frames_gate_open,stx_lane)
	$(EQUIV_RUN) -u stx_lane $(DESIGN_JSON) $(MUTANT_DIR)/lane_good_frames_gate_open/synth/synth.v \
	  $(MUTANT_DIR)/lane_good_frames_gate_open/equiv $(MUTANT_DIR)/lane_good_frames_gate_open/synth/stages
	grep -q '^EQUIV EQUAL$$' $(MUTANT_DIR)/lane_good_frames_gate_open/equiv/verdict.txt

mutant-equiv-echo-read-done: tests/cases/mutant_echo_read_done_no_reset.patch $(DESIGN_JSON) $(RTL) tools/synth.tcl
	$(call mutant_netlist,$<,$(MUTANT_DIR)/echo_read_done_no_reset,stx_echo)
	$(EQUIV_RUN) -u stx_echo $(DESIGN_JSON) $(MUTANT_DIR)/echo_read_done_no_reset/synth/synth.v \
	  $(MUTANT_DIR)/echo_read_done_no_reset/equiv $(MUTANT_DIR)/echo_read_done_no_reset/synth/stages
	grep -q '^EQUIV EQUAL$$' $(MUTANT_DIR)/echo_read_done_no_reset/equiv/verdict.txt

mutant-equiv-lane-frame-end: tests/cases/mutant_lane_frame_end_cut_stuck.patch $(DESIGN_JSON) $(RTL) tools/synth.tcl
	$(call mutant_netlist,$<,$(MUTANT_DIR)/lane_frame_end_cut_stuck,stx_lane)
	$(EQUIV_RUN) -u stx_lane $(DESIGN_JSON) $(MUTANT_DIR)/lane_frame_end_cut_stuck/synth/synth.v \
	  $(MUTANT_DIR)/lane_frame_end_cut_stuck/equiv $(MUTANT_DIR)/lane_frame_end_cut_stuck/synth/stages
	grep -q '^EQUIV EQUAL$$' $(MUTANT_DIR)/lane_frame_end_cut_stuck/equiv/verdict.txt

mutant-equiv-echo-refresh: tests/cases/mutant_echo_refresh_no_reset.patch $(DESIGN_JSON) $(RTL) $(FUNC_SDC) tools/synth.tcl
	$(call mutant_netlist,$<,$(MUTANT_DIR)/echo_refresh_no_reset,stx_echo)
	$(EQUIV_RUN) -u stx_echo $(DESIGN_JSON) $(MUTANT_DIR)/echo_refresh_no_reset/synth/synth.v \
	  $(MUTANT_DIR)/echo_refresh_no_reset/equiv $(MUTANT_DIR)/echo_refresh_no_reset/synth/stages
	grep -q '^EQUIV EQUAL$$' $(MUTANT_DIR)/echo_refresh_no_reset/equiv/verdict.txt

# The lane tag's proof needs the whole block and ends without an answer, so the sign-off does not wait for it.
mutant-equiv-lane-tag: tests/cases/mutant_lane_tag_inverted.patch $(DESIGN_JSON) $(RTL) $(FUNC_SDC) tools/synth.tcl
	$(call mutant_netlist,$<,$(MUTANT_DIR)/lane_tag_inverted,stx)
	$(EQUIV_RUN) $(DESIGN_JSON) $(MUTANT_DIR)/lane_tag_inverted/synth/synth.v $(MUTANT_DIR)/lane_tag_inverted/equiv \
	  $(MUTANT_DIR)/lane_tag_inverted/synth/stages
	grep -q '^EQUIV EQUAL$$' $(MUTANT_DIR)/lane_tag_inverted/equiv/verdict.txt

# The tag mutant on its smallest unit: one quad and every channel, with the other quads' gather registers free and
# test_en low. The RTL's tag t stands as 2t + 1 in the mutant, which the proof pairs by name with the RTL's copy;
# inverting every lane is proved quad by quad (quad0 to quad3), the sign-off's own survivor in port 5 alone (port5).
# The frozen tag, which does change the outputs, must be refuted by the same unit (frozen).
# The unit is read with the design file's defines, and each channel's tag registers join the lanes' in the blacklist.
# Each unit's proof runs as eight tasks: the relations with every pair in their cone by deep induction, and the other
# pairs in seven groups by shallow induction. A unit is proved when all eight pass.
TAG_PROOF_DIR = $(CHECK_DIR)/tag_proof
TAG_PROOF_UNITS = quad0 quad1 quad2 quad3 port5
TAG_PROOF_PARTS = relations filter time counters fields receivers transmitters rest
TAG_PROOF_TASKS = $(foreach unit,$(TAG_PROOF_UNITS),$(addprefix $(unit)_,$(TAG_PROOF_PARTS)))
TAG_DEFINES = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')).get('defines', {}); \
  print(' '.join('-D %s=%s' % item for item in d.items()))")
TAG_CHANNELS = $(shell python3 -c "import json; \
  print(json.load(open('$(DESIGN_JSON)')).get('defines', {}).get('STX_DPLL_CHANNELS', 2))")
TAG_PATCHES = every_lane:tests/cases/mutant_lane_tag_inverted.patch port5:tests/cases/mutant_lane_tag_inverted_port5.patch \
  frozen:tests/cases/mutant_lane_tag_frozen.patch

.PHONY: mutant-prove-lane-tag
mutant-prove-lane-tag: formal/stx_tag.sby $(wildcard formal/*.sv formal/*.v) formal/stx_tag.blacklist $(RTL) \
  $(foreach entry,$(TAG_PATCHES),$(lastword $(subst :, ,$(entry))))
	rm -rf $(TAG_PROOF_DIR)
	mkdir -p $(TAG_PROOF_DIR)/source/rtl $(TAG_PROOF_DIR)/source/formal
	cp rtl/*.sv $(TAG_PROOF_DIR)/source/rtl/
	cp formal/*.sv formal/*.v $(TAG_PROOF_DIR)/source/formal/
	sed 's/read_slang --top stx_tag_check/& $(TAG_DEFINES)/' formal/stx_tag.sby > $(TAG_PROOF_DIR)/stx_tag.sby
	cp formal/stx_tag.blacklist $(TAG_PROOF_DIR)/
	for channel in $$(seq 0 $$(($(TAG_CHANNELS) - 1))); do \
	  for register in q_fr_tag record_tag last_tag; do echo "u_unit.g_dpll[$$channel].u_dpll.$$register"; done; \
	done >> $(TAG_PROOF_DIR)/stx_tag.blacklist
	for entry in $(TAG_PATCHES); do \
	  name=$${entry%%:*}; patch_file=$${entry#*:}; \
	  mkdir -p $(TAG_PROOF_DIR)/patched/$$name && cp -r rtl $(TAG_PROOF_DIR)/patched/$$name/ && \
	  patch -s -d $(TAG_PROOF_DIR)/patched/$$name -p1 < $$patch_file && \
	  mkdir -p $(TAG_PROOF_DIR)/source/$$name && cp $(TAG_PROOF_DIR)/patched/$$name/rtl/*.sv $(TAG_PROOF_DIR)/source/$$name/ \
	  || exit 1; \
	done
	cd $(TAG_PROOF_DIR) && sby -j 6 -f stx_tag.sby $(TAG_PROOF_TASKS) frozen > sby.log 2>&1 || true
	cd $(TAG_PROOF_DIR) && for task in $(TAG_PROOF_TASKS) frozen; do \
	  echo "$$task: $$(cut -d' ' -f1 stx_tag_$$task/status 2>/dev/null || echo 'no status')"; \
	done > parts.txt
	cd $(TAG_PROOF_DIR) && for unit in $(TAG_PROOF_UNITS); do \
	  unproved=$$(grep "^$${unit}_" parts.txt | grep -v ': PASS$$' | paste -sd ' ' -); \
	  echo "$$unit: $${unproved:-PASS}"; \
	done | tee verdicts.txt
	cd $(TAG_PROOF_DIR) && grep '^frozen:' parts.txt | tee -a verdicts.txt
	cd $(TAG_PROOF_DIR) && test "$$(grep -c ': PASS$$' verdicts.txt)" = 5 && grep -q '^frozen: FAIL$$' verdicts.txt

# THIRD CHANNEL'S RESET
# The derivative's survivor bypasses the third channel's reset synchronizer (g_dpll_rst[2]), so that channel leaves
# reset two core clock edges early. Run as make dpll3-TARGET, which gives the proof the level's channel count.
# The whole-block equivalence proof of the patched netlist (the -block target) gives no answer within its budget, so
# the sign-off does not wait for it (Runs, Three-channel derivative, Reset mutant of the third channel).
DPLL_RESET_PATCH = tests/cases/mutant_dpll_reset_bypassed.patch
DPLL_RESET_CASE = tests/cases/mutant_dpll_reset_armed_at_reset.patch
DPLL_RESET_DIR = $(MUTANT_DIR)/dpll_reset_bypassed
DPLL_RESET_PROOF_FILES = formal/stx_dpll_reset.sby formal/stx_dpll_reset.blacklist $(wildcard formal/*.sv formal/*.v) \
  $(RTL) $(DESIGN_JSON) $(DPLL_RESET_PATCH) $(DPLL_RESET_CASE)

.PHONY: mutant-equiv-dpll-reset mutant-equiv-dpll-reset-block test-mutant-equiv-dpll-reset

mutant-equiv-dpll-reset-block: $(DPLL_RESET_PATCH) $(DESIGN_JSON) $(RTL) $(FUNC_SDC) tools/synth.tcl
	$(call mutant_netlist,$<,$(DPLL_RESET_DIR),stx)
	$(EQUIV_RUN) $(DESIGN_JSON) $(DPLL_RESET_DIR)/synth/synth.v $(DPLL_RESET_DIR)/equiv $(DPLL_RESET_DIR)/synth/stages
	grep -q '^EQUIV EQUAL$$' $(DPLL_RESET_DIR)/equiv/verdict.txt

# Sources of the proof: the RTL (rtl), the RTL with the mutant (mutant) and the RTL with the case (case), and the
# level's defines for the reader.
define dpll_reset_proof
	rm -rf $(1)
	mkdir -p $(1)/source/formal
	cp formal/*.sv formal/*.v $(1)/source/formal/
	cp formal/stx_dpll_reset.sby formal/stx_dpll_reset.blacklist $(1)/
	for entry in rtl: mutant:$(DPLL_RESET_PATCH) case:$(DPLL_RESET_CASE); do \
	  name=$${entry%%:*}; patch_file=$${entry#*:}; \
	  mkdir -p $(1)/patched/$$name && cp -r rtl $(1)/patched/$$name/ && \
	  { test -z "$$patch_file" || patch -s -d $(1)/patched/$$name -p1 < $$patch_file; } && \
	  mkdir -p $(1)/source/$$name && cp $(1)/patched/$$name/rtl/*.sv $(1)/source/$$name/ || exit 1; \
	done
	python3 -c 'import json, sys; print(" ".join(f"-D {name}={value}" for name, value in \
	  json.load(open(sys.argv[1])).get("defines", {}).items()))' $(DESIGN_JSON) > $(1)/source/defines.f
	cd $(1) && /usr/bin/time -f 'proof wall %e s, peak %M kB' sby -j 4 -f stx_dpll_reset.sby $(2) > sby.log 2>&1 || true
	tail -n 1 $(1)/sby.log
	cd $(1) && for task in $(2); do \
	  echo "$$task: $$(cut -d' ' -f1 stx_dpll_reset_$$task/status 2>/dev/null || echo 'no status')"; \
	done | tee verdicts.txt
endef

# Assume-guarantee proof in two parts, with a cover task each to show that the checked terms do occur:
# * window proves on the whole RTL block, from a core reset with both clocks and every other input free at every
#   step, that while the third channel's synchronizer holds (its released flop low) the register bus valid is low and
#   no quad gives channel 2 its turn. The channel's own outputs are cut free, so this holds with the mutant's channel.
# * channel compares the RTL's channel and the mutant's, each behind its own synchronizer, on shared inputs, with the
#   registers that have no reset starting equal. Its assumption on the channel's inputs is exactly what window
#   proves, on the same flop, and one more is taken as given: scan_en low while the synchronizer holds, which every
#   equivalence proof of the block holds for all time. Every register and output outside the blacklist stays equal
#   (temporal induction), and no output is blacklisted.
# The two resets differ only while that flop is low, and no input of the channel follows its outputs within a cycle,
# so step by step the rest of the block sees the same channel in both designs and the block's outputs stay equal.
DPLL_RESET_PROOF_DIR = $(CHECK_DIR)/dpll_reset_proof
DPLL_RESET_CASE_DIR = $(CHECK_DIR)/dpll_reset_case

mutant-equiv-dpll-reset: $(DPLL_RESET_PROOF_FILES)
	$(call dpll_reset_proof,$(DPLL_RESET_PROOF_DIR),window channel window_cover channel_cover)
	test "$$(grep -c ': PASS$$' $(DPLL_RESET_PROOF_DIR)/verdicts.txt)" = 4

# Both parts must refute a case: window on the block with the case patch, where the re-issued write reaches the
# channels while the synchronizer holds, and channel without the assumption that window proves.
test-mutant-equiv-dpll-reset: $(DPLL_RESET_PROOF_FILES)
	$(call dpll_reset_proof,$(DPLL_RESET_CASE_DIR),window_case channel_case)
	grep -q '^window_case: FAIL$$' $(DPLL_RESET_CASE_DIR)/verdicts.txt
	grep -q '^channel_case: FAIL$$' $(DPLL_RESET_CASE_DIR)/verdicts.txt

# The echo engine's proof must refute the case kept for it, a mutant that republishes the delay after an ASYM write
# only in the port's next slot.
test-mutant-equiv: tests/cases/mutant_echo_refresh_never_set.patch $(DESIGN_JSON) $(RTL) $(FUNC_SDC) \
  tools/synth.tcl
	$(call mutant_netlist,$<,$(MUTANT_DIR)/echo_refresh_never_set,stx_echo)
	! $(EQUIV_RUN) -u stx_echo $(DESIGN_JSON) $(MUTANT_DIR)/echo_refresh_never_set/synth/synth.v \
	  $(MUTANT_DIR)/echo_refresh_never_set/equiv $(MUTANT_DIR)/echo_refresh_never_set/synth/stages
	grep -q '^EQUIV NOT EQUAL$$' $(MUTANT_DIR)/echo_refresh_never_set/equiv/verdict.txt

# SERDES PIN ORDER
# The pin order handed to chip integration is generated from the layout; CI holds the committed copy to it.
pin-order: $(BUILD_DIR)/final.def
	python3 scripts/pin_order.py $(BUILD_DIR)/final.def doc/serdes_pin_order.csv

check-pin-order: $(BUILD_DIR)/4_global.odb
	python3 scripts/pin_order.py $(BUILD_DIR)/4_global.def $(BUILD_DIR)/serdes_pin_order.csv
	diff doc/serdes_pin_order.csv $(BUILD_DIR)/serdes_pin_order.csv

# STATIC DROP FEED POINTS
# Where the chip's TopMetal2 straps would cross the block's TopMetal1 supply pins; CI holds the committed copy to the
# layout.
feed-points: $(BUILD_DIR)/final.def
	python3 scripts/feed_points.py $(BUILD_DIR)/final.def signoff/stx_feeds.toml

check-feed-points: $(BUILD_DIR)/4_global.odb
	python3 scripts/feed_points.py $(BUILD_DIR)/4_global.def $(BUILD_DIR)/stx_feeds.toml
	diff signoff/stx_feeds.toml $(BUILD_DIR)/stx_feeds.toml

# ECO REVISION
# The ECO's RTL and bench changes are patches, applied to a copy so that the frozen sources stay as they are.
ECO_PATCHES = $(wildcard eco/*.patch)

eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_PATCHES) $(RTL) $(wildcard tb/*) $(DESIGN_JSON) doc/spec.rst scripts/eco_design.py
	rm -rf $(ECO_DIR)/source
	mkdir -p $(ECO_DIR)/source
	cp -r rtl tb doc $(DESIGN_JSON) $(ECO_DIR)/source/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR)/source -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_DIR)/source/$(notdir $(DESIGN_JSON)) $(ECO_DIR)/source $@

# ECO LAYOUT
# The inserted logic is synthesized alone and laid into the routed block, which is taken as it stands. The whole ECO
# revision is synthesized as well, for the names of the new registers and for the equivalence check.
# The logic is built for 6.0 ns rather than the 7.5 ns clock, since its wires cross the echo engine.
ECO_BASE = $(BUILD_DIR)/final.odb
ECO_LOGIC_PERIOD = 6.0
ECO_ENV = BUILD_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_LOGIC=$(ECO_DIR)/eco_logic.v ECO_NAMES=$(ECO_DIR)/synth/synth.v

.PHONY: eco-synth eco eco-gds eco-equiv test-eco-equiv test-eco-equiv-unit eco-scan-shift eco-reset-x eco-views

eco-synth: $(ECO_DIR)/eco_logic.v $(ECO_DIR)/synth/synth.v
eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final_timing.txt
eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/eco_logic.v: eco/stx_echo_reject.sv rtl/stx_pkg.sv tools/synth_eco.tcl
	@mkdir -p $(ECO_DIR)
	$(SYNTH) tools/synth_eco.tcl $(ECO_DIR) $(ECO_LOGIC_PERIOD) stx_echo_reject rtl/stx_pkg.sv eco/stx_echo_reject.sv \
	  2>&1 | tee $(ECO_DIR)/eco_logic.log
	test -s $@

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/design.json $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(ECO_DIR)/synth
	$(SYNTH) tools/synth.tcl $(ECO_DIR)/design.json $(ECO_DIR)/synth $(FUNC_SDC) 2>&1 | tee $(ECO_DIR)/synth/synth.log

# The base's extracted timing and the nets that the new wires keep clear of, then insertion, placement, repair and
# global routing, detailed routing, and timing on the extracted result with its repair and fill.
$(ECO_DIR)/0_watched_nets.tcl: flow/eco_base.tcl flow/eco_common.tcl flow/settings.tcl | $(ECO_BASE)
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(PNR) flow/eco_base.tcl 2>&1 | tee $(ECO_DIR)/0_base.log; test -s $@

$(ECO_DIR)/1_eco.odb: $(ECO_DIR)/eco_logic.v $(ECO_DIR)/synth/synth.v $(ECO_DIR)/0_watched_nets.tcl flow/eco.tcl \
  flow/eco_common.tcl | $(ECO_BASE)
	$(ECO_ENV) $(PNR) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/1_eco.log; test -f $@

$(ECO_DIR)/2_eco_route.odb: $(ECO_DIR)/1_eco.odb flow/eco_route.tcl
	$(ECO_ENV) $(PNR) flow/eco_route.tcl 2>&1 | tee $(ECO_DIR)/2_eco_route.log; test -f $@

$(ECO_DIR)/final.odb: $(ECO_DIR)/2_eco_route.odb flow/eco_timing.tcl flow/eco_common.tcl
	$(ECO_ENV) $(PNR) flow/eco_timing.tcl 2>&1 | tee $(ECO_DIR)/3_eco_timing.log; test -f $@

$(ECO_DIR)/final_timing.txt: $(ECO_DIR)/final.odb flow/final_report.tcl
	BUILD_DIR=$(ECO_DIR) $(PNR) flow/final_report.tcl 2>&1 | tee $(ECO_DIR)/final_report.log; test -s $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/stream.py
	klayout -zz -rd source=$(ECO_DIR)/final.def -rd target=$@ -r flow/stream.py 2>&1 | tee $(ECO_DIR)/stream.log
	test -f $@

# The routed ECO netlist against the ECO revision's RTL, in functional mode.
eco-equiv: $(ECO_DIR)/final.odb $(ECO_DIR)/synth/synth.v
	$(EQUIV_RUN) $(ECO_DIR)/design.json $(ECO_DIR)/final.v $(ECO_DIR)/equiv $(ECO_DIR)/synth/stages

# The same proof must refute the ECO RTL with the reject counter leaving reset at 1, on sources of its own, and only
# a refutation passes. ECO_EQUIV_CASE=tests/cases/eco_reject_threshold.patch tries the threshold raised by one, which
# differs only once a window is full.
ECO_CASE_DIR = $(ECO_DIR)/equiv_case
ECO_EQUIV_CASE ?= tests/cases/eco_reject_count_reset.patch

test-eco-equiv: $(ECO_DIR)/final.odb $(ECO_DIR)/synth/synth.v $(ECO_DIR)/design.json $(ECO_EQUIV_CASE)
	rm -rf $(ECO_CASE_DIR)/source
	mkdir -p $(ECO_CASE_DIR)
	cp -r $(ECO_DIR)/source $(ECO_CASE_DIR)/source
	patch -s -d $(ECO_CASE_DIR)/source -p1 < $(ECO_EQUIV_CASE)
	python3 scripts/eco_design.py $(ECO_CASE_DIR)/source/$(notdir $(DESIGN_JSON)) $(ECO_CASE_DIR)/source \
	  $(ECO_CASE_DIR)/design.json
	! $(EQUIV_RUN) $(ECO_CASE_DIR)/design.json $(ECO_DIR)/final.v $(ECO_CASE_DIR)/equiv $(ECO_DIR)/synth/stages
	grep -q '^EQUIV NOT EQUAL$$' $(ECO_CASE_DIR)/equiv/verdict.txt

# On the whole block the proof above gives no answer on that case within its budget (Runs, ECO revision), so it is not a
# prerequisite of the sign-off. The echo engine alone, which holds all of the ECO's logic, is proved equal to the ECO
# revision's RTL and must refute the same case with a difference from reset.
ECO_UNIT_DIR = $(ECO_DIR)/equiv_unit

test-eco-equiv-unit: $(ECO_DIR)/design.json $(ECO_EQUIV_CASE) tools/synth.tcl
	rm -rf $(ECO_UNIT_DIR)
	mkdir -p $(ECO_UNIT_DIR)/case
	cp -r $(ECO_DIR)/source/rtl $(ECO_UNIT_DIR)/case/
	patch -s -d $(ECO_UNIT_DIR)/case -p1 < $(ECO_EQUIV_CASE)
	sed -e '0,/"top": "[a-z_]*"/s//"top": "stx_echo"/' $(ECO_DIR)/design.json > $(ECO_UNIT_DIR)/unit.json
	sed -e 's#"$(ECO_DIR)/source/rtl/#"$(ECO_UNIT_DIR)/case/rtl/#' $(ECO_DIR)/design.json > $(ECO_UNIT_DIR)/case.json
	$(SYNTH) tools/synth.tcl $(ECO_UNIT_DIR)/unit.json $(ECO_UNIT_DIR)/synth $(FUNC_SDC) > $(ECO_UNIT_DIR)/synth.log 2>&1
	$(EQUIV_RUN) -u stx_echo $(ECO_DIR)/design.json $(ECO_UNIT_DIR)/synth/synth.v $(ECO_UNIT_DIR)/equiv \
	  $(ECO_UNIT_DIR)/synth/stages
	grep -q '^EQUIV EQUAL$$' $(ECO_UNIT_DIR)/equiv/verdict.txt
	! $(EQUIV_RUN) -u stx_echo $(ECO_UNIT_DIR)/case.json $(ECO_UNIT_DIR)/synth/synth.v $(ECO_UNIT_DIR)/equiv_case \
	  $(ECO_UNIT_DIR)/synth/stages
	grep -q '^EQUIV NOT EQUAL$$' $(ECO_UNIT_DIR)/equiv_case/verdict.txt

# Every chain flushed on the routed ECO netlist, against the chain report that the ECO writes.
eco-scan-shift: $(ECO_DIR)/final.odb
	$(SIM_SCAN) $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.txt $(CHECK_DIR)/eco_scan_shift

# No output unknown after both resets, on the ECO revision's RTL.
eco-reset-x: $(ECO_DIR)/design.json
	$(SIM_RESET_X) $(ECO_DIR)/design.json $(CHECK_DIR)/eco_reset_x

eco-views: $(ECO_DIR)/final.gds
	$(call write_views,$(ECO_DIR))

check-eco-views: eco-views
	$(call read_views,$(ECO_DIR))

signoff-eco: signoff-eco-checks
	signoff run signoff/stx_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_DIR)/signoff.log
	tail -n 1 $(ECO_DIR)/signoff.log | grep -qE '^SIGNOFF (PASS|OPEN)'

signoff-eco-checks: $(ECO_DIR)/final.gds $(ECO_DIR)/final_timing.txt eco-equiv test-eco-equiv-unit eco-scan-shift \
  eco-reset-x eco-views check-eco-views
