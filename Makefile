SHELL := /bin/bash
.DEFAULT_GOAL := ci

# SOURCE STAMPS
# A stage depends on the content of its sources, not their dates: each source has a checksum stamp
# that is rewritten only when the source changes. A stamp made for the first time carries an old
# date, so that a build tree made before it stands. Each make writes its own temporary file, since
# makes that run side by side check the same stamps.
STAMPS = build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
$(STAMPS)/%.sha256: %
	@mkdir -p $(@D)
	@next=$@.next.$$$$; sha256sum $< > $$next; \
	if [ ! -e $@ ]; then touch -d @0 $$next; mv $$next $@; elif cmp -s $$next $@; then rm $$next; else mv $$next $@; fi

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include tools/equiv.mk
-include checks/checks.mk
include eco/final/rtl.mk
include eco/final/layout.mk
include eco/final/checks.mk
include flow/speed.mk
include flow/handoff.mk

.PHONY: lint model bench mutants ci signoff

# RTL rules for both levels, with the models of the kit cells and the macro
lint:
	$(call lint_run,pme_top pme_slice,$(wildcard tb/models/*.v),$(SLICE_FILES))

# The reference model's own checks: float bound, direct DFT, bank conflicts
model:
	python3 model/test_model.py

# The testbench and its coverage on the RTL of each level; both levels run before a failure ends the target
bench:
	status=0; \
	signoff run signoff/pme_slice.toml --only lock,design,bench,coverage --out build/signoff/pme_slice.bench || status=1; \
	signoff run signoff/pme_top.toml --only lock,design,bench,coverage --out build/signoff/pme_top.bench || status=1; \
	exit $$status

# The final revision's bench and coverage, on its patched RTL
.PHONY: bench-final
bench-final: rtl-final tb-final
	status=0; \
	signoff run signoff/pme_slice_final.toml --only lock,design,bench,coverage --out build/signoff/pme_slice_final.bench || status=1; \
	signoff run signoff/pme_top_final.toml --only lock,design,bench,coverage --out build/signoff/pme_top_final.bench || status=1; \
	exit $$status

# The final revision's testbench is a copy of tb/ with its patch applied, which must apply exactly
FINAL_TB_DIR   = build/final/tb
FINAL_TB_PATCH = eco/final/tb.patch

.PHONY: tb-final
tb-final: $(FINAL_TB_DIR)/applied
$(FINAL_TB_DIR)/applied: $(call content,$(wildcard tb/*.sv tb/models/*.v) $(FINAL_TB_PATCH))
	rm -rf $(FINAL_TB_DIR)
	mkdir -p $(FINAL_TB_DIR)
	cp -r tb/. $(FINAL_TB_DIR)/
	patch -d $(FINAL_TB_DIR) -p2 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(FINAL_TB_PATCH)
	touch $@

# Stage shifts, alignments and scale flags at the slice ports, in a build of the final bench with a
# monitor bound to every slice, because sign-off's bench may not reach inside the design
SLICE_PORTS_DESIGN  ?= designs/pme_top_final.json
SLICE_PORTS_CPUS    ?= 12-14
SLICE_PORTS_THREADS ?= 3

.PHONY: slice-ports-final
slice-ports-final: rtl-final tb-final
	taskset -c $(SLICE_PORTS_CPUS) python3 eco/final/slice_ports.py $(SLICE_PORTS_DESIGN) eco/final/pme_slice_ports.sv \
	  build/final/slice_ports $(SLICE_PORTS_THREADS)

# Every clock gate's enable against the gating rules, in sign-off's bench runs on the RTL with a watcher
# bound into the design, because sign-off's bench may not reach inside it
GATE_ENABLES_CPUS    ?= 8-11
GATE_ENABLES_THREADS ?= 4

.PHONY: gate-enables gate-enables-final
gate-enables:
	taskset -c $(GATE_ENABLES_CPUS) python3 checks/gates/gate_enables.py design.json checks/gates/pme_gate_watch.sv \
	  build/checks/gate_enables $(GATE_ENABLES_THREADS)
gate-enables-final: rtl-final tb-final
	taskset -c $(GATE_ENABLES_CPUS) python3 checks/gates/gate_enables.py designs/pme_top_final.json checks/gates/pme_gate_watch.sv \
	  build/checks_final/gate_enables $(GATE_ENABLES_THREADS)

# The sequencer's commands against the slices' command accept: a proof that every command issued
# carries an operation from 1 to the slice's OP_UNLOAD, which is why the top's control mutant 105 (the
# accept's range term stuck at 1) changes no output. It stands in where sign-off's own proof of that
# mutant is cut off by its CPU limit (signoff/pending). Each run also gives the proof a sequencer that
# issues operation 9, which it must refuse.
SEQ_OPS_DIR ?= build/checks/seq_ops

.PHONY: seq-ops
seq-ops:
	python3 checks/formal/seq_ops.py rtl/pme_seq.v rtl/pme_bank_sched.v $(SEQ_OPS_DIR)/rtl
	mkdir -p $(SEQ_OPS_DIR)/bad
	sed "s/OP_UNLOAD    = 4'd8;/OP_UNLOAD    = 4'd9;/" rtl/pme_seq.v > $(SEQ_OPS_DIR)/bad/pme_seq.v
	grep -q "OP_UNLOAD    = 4'd9;" $(SEQ_OPS_DIR)/bad/pme_seq.v || { echo "seq-ops: FAIL, the bad sequencer was not written"; exit 1; }
	if python3 checks/formal/seq_ops.py $(SEQ_OPS_DIR)/bad/pme_seq.v rtl/pme_bank_sched.v $(SEQ_OPS_DIR)/bad/out; then \
	  echo "seq-ops: FAIL, the proof passed a sequencer that issues operation 9"; exit 1; \
	else echo "seq-ops: the sequencer that issues operation 9 was refused, as it must be"; fi

# The lane's output slots: a proof that each word a lane's output register takes is built from results
# of slots that issued in valid cycles. With the lane's datapath loading in every cycle below its issue
# registers, that is why the top's control mutant 110 (the issue registers' second load condition
# stuck at 1, so that they also load in cycles that issue nothing) changes no output. It stands in where
# sign-off's own proof of that mutant is cut off by its CPU limit (signoff/pending). Each run also gives
# the proof a lane whose second half opens after any valid input, which it must refuse.
LANE_SLOTS_DIR ?= build/checks/lane_slots

.PHONY: lane-slots
lane-slots:
	python3 checks/formal/lane_slots.py rtl/pme_lane.v $(LANE_SLOTS_DIR)/rtl
	mkdir -p $(LANE_SLOTS_DIR)/bad
	sed "s/      stage2_opens <= stage1_opens;/      stage2_opens <= stage1_valid;/" rtl/pme_lane.v > $(LANE_SLOTS_DIR)/bad/pme_lane.v
	grep -q "stage2_opens <= stage1_valid;" $(LANE_SLOTS_DIR)/bad/pme_lane.v || { echo "lane-slots: FAIL, the bad lane was not written"; exit 1; }
	if python3 checks/formal/lane_slots.py $(LANE_SLOTS_DIR)/bad/pme_lane.v $(LANE_SLOTS_DIR)/bad/out; then \
	  echo "lane-slots: FAIL, the proof passed a lane that opens a second half after any valid input"; exit 1; \
	else echo "lane-slots: the lane that opens a second half after any valid input was refused, as it must be"; fi

# MUTANTS
# The top's draw and the slice's side by side, each on cores of its own with a thread for each core.
# The check limits its proofs in CPU seconds, and with both levels on three shared cores a slice mutant
# that its own rule sets aside was left a survivor. The defaults are CI's cores.
MUTANT_TOP_CPUS      ?= 8-12
MUTANT_TOP_THREADS   ?= 5
MUTANT_SLICE_CPUS    ?= 13-14
MUTANT_SLICE_THREADS ?= 2

mutants:
	status=0; \
	taskset -c $(MUTANT_TOP_CPUS) signoff run signoff/pme_top.toml --only mutants -j $(MUTANT_TOP_THREADS) --out build/signoff/pme_top.mutants & top=$$!; \
	taskset -c $(MUTANT_SLICE_CPUS) signoff run signoff/pme_slice.toml --only mutants -j $(MUTANT_SLICE_THREADS) --out build/signoff/pme_slice.mutants & slice=$$!; \
	wait $$top || status=1; \
	wait $$slice || status=1; \
	exit $$status

# Each level through detailed routing with its checks; the slice's views come before the top.
# A level's gate fails on router violations or negative slack that signoff/pending doesn't list, and
# its routed netlist is then proved equal to the RTL.
flow-ci:
	$(MAKE) route-slice views-slice check-slice early-slice gate-slice equiv-slice equiv-slice-routed prune-slice
	$(MAKE) route-top check-top early-top gate-top equiv-top-routed prune-top

.PHONY: gate-slice gate-top
SLICE_LEVEL ?= pme_slice
TOP_LEVEL   ?= pme_top
gate-slice: $(SLICE_DIR)/final.def flow/gate.py signoff/pending
	python3 flow/gate.py $(SLICE_LEVEL) $(SLICE_DIR)/reports signoff/pending
gate-top: $(TOP_DIR)/final.def flow/gate.py signoff/pending
	python3 flow/gate.py $(TOP_LEVEL) $(TOP_DIR)/reports signoff/pending

# STAGE DATABASES
# Once a level's routed netlist is proved, CI deletes its stage databases; the final database, DEF,
# netlist, parasitics and views stay. They are secondary files, so their absence rebuilds nothing.
SLICE_STAGE_DBS = floorplan grid scan global stitch placed cts repaired grouted routed
TOP_STAGE_DBS   = 1_floorplan 2_pins 3_pdn 3_scan 4_global 4_stitch 4_place 5_repair 6_detail 7_cts 8_repaired 9_grouted 10_routed
.SECONDARY: $(foreach dir,build/pme_slice $(FINAL_DIR)/pme_slice $(S1500_SLICE_DIR),$(foreach db,$(SLICE_STAGE_DBS),$(dir)/$(db).odb)) \
	$(foreach dir,build/pme_top $(FINAL_DIR)/pme_top $(S1500_TOP_DIR),$(foreach db,$(TOP_STAGE_DBS),$(dir)/$(db).odb))
.PHONY: prune-slice prune-top
prune-slice:
	rm -f $(foreach db,$(SLICE_STAGE_DBS),$(SLICE_DIR)/$(db).odb)
prune-top:
	rm -f $(foreach db,$(TOP_STAGE_DBS),$(TOP_DIR)/$(db).odb)

# The base's levels come first on cores 0 to 7, then the lint, model, benches and the final revision,
# which starts from the base's routed levels. The mutants start at once on cores 8 to 14; the speed
# grade follows them there, once the base's routed levels that it starts from are proved
# (build/base_routed.done). The speed grade shares the base's bench, coverage and mutants, since its
# RTL and bench are the same files. Each level's stage databases go once its netlist is proved.
ci:
	mkdir -p build
	rm -f build/base_routed.done
	status=0; \
	{ $(MAKE) mutants > build/mutants.log 2>&1; echo $$? > build/mutants.rc; \
	  waited=0; while [ ! -e build/base_routed.done ] && [ $$waited -lt 3600 ]; do sleep 10; waited=$$((waited + 10)); done; \
	  test -e build/base_routed.done && grep -qx ok build/base_routed.done && \
	  $(MAKE) flow-1500-ci SLICE_CPUS=8-14 TOP_CPUS=8-11 EQUIV_ROUTED_CPUS=12-14 > build/flow-1500.log 2>&1; } & side=$$!; \
	{ taskset -c 0-7 $(MAKE) flow-ci TOP_CPUS=0-3 EQUIV_ROUTED_CPUS=4-6 && echo ok > build/base_routed.done || echo failed > build/base_routed.done; } ; \
	grep -qx ok build/base_routed.done || status=1; \
	taskset -c 0-7 $(MAKE) lint model bench bench-final seq-ops lane-slots gate-enables gate-enables-final flow-final TOP_CPUS=0-3 EQUIV_ROUTED_CPUS=4-6 \
	  GATE_ENABLES_CPUS=0-7 GATE_ENABLES_THREADS=8 || status=1; \
	wait $$side || { status=1; echo "speed grade failed or did not start:"; tail -30 build/flow-1500.log; }; \
	if [ "$$(cat build/mutants.rc)" = 0 ]; then grep -E "^(PASS|FAIL|ERROR) |SIGNOFF" build/mutants.log; else status=1; cat build/mutants.log; fi; \
	grep -E "^(gate|equiv|flow)|PASS|FAIL" build/flow-1500.log | tail -20; \
	exit $$status

# Every level of both revisions and of the speed grade from a clean checkout to GDS and its whole
# sign-off with the release bars, then the project's own checks. The sign-off command refuses to record in a release
# run, which compares the figures with runs/signoff.csv: a run with SIGNOFF_BARS=--record writes them. The final revision starts from the base's routed
# layouts. Whole sign-offs run one at a time: a top's beside a slice's, with other runs beside
# them, ran the 47 GB machine out of memory. The other levels' layouts and the base's own checks
# run beside the base slice's sign-off, on cores 8 to 14 at the same thread counts, and the final
# revision's own checks beside the final slice's, and the speed grade's top and own checks beside
# its slice's. The speed grade starts from the base's routed levels.
SIGNOFF_BARS ?= --release
signoff:
	$(MAKE) route-slice views-slice gds-slice
	status=0; \
	$(MAKE) signoff-slice & slice=$$!; \
	{ $(MAKE) route-top gds-top SLICE_CPUS=8-14 TOP_CPUS=8-11 && \
	  $(MAKE) gds-final SLICE_CPUS=8-14 TOP_CPUS=8-11 && \
	  $(MAKE) own-checks gate-enables seq-ops lane-slots CHECK_CPUS=8-11 SLICE_CPUS=8-14 TOP_CPUS=8-11; } || status=1; \
	wait $$slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-slice-final & slice=$$!; \
	$(MAKE) own-checks-final gate-enables-final CHECK_CPUS=8-11 SLICE_CPUS=8-14 TOP_CPUS=8-11 || status=1; \
	wait $$slice || status=1; \
	$(MAKE) signoff-top-final || status=1; \
	$(MAKE) route-slice-1500 && $(s1500_make) gds-slice || status=1; \
	$(MAKE) signoff-slice-1500 & slice=$$!; \
	$(MAKE) route-top-1500 gds-1500 own-checks-1500 CHECK_CPUS=8-11 SLICE_CPUS=8-14 TOP_CPUS=8-11 || status=1; \
	wait $$slice || status=1; \
	$(MAKE) signoff-top-1500 || status=1; \
	exit $$status
