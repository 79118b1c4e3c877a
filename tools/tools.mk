# Tool commands and their options, by step of the flow

THREADS ?= 8

# SYNTHESIS
SYNTH          = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG*DC* DFF*_SL ICG*_SL
SYNTH_FIGURES ?= leak_price 0.3
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS ?= 32
synth_run = SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_FIGURES='$(SYNTH_FIGURES)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	$(SYNTH) $(SYNTH_SCRIPT)

# LINT
# lint_run: top modules, models of kit cells and macros, sources
LINT = gatesyn lint --rules chip --no-async --rising-only --no-three-state
lint_run = $(LINT) $(addprefix --top ,$(1)) $(addprefix --ours ,$(2)) $(3)

# PLACE AND ROUTE
PNR = laypnr
pnr_run = THREADS=$(THREADS) $(PNR) -exit

# Hooks of the router's own steps, which the layout scripts source from these variables
ROUTED_HOOK     = tools/hooks/routed.tcl
CLOCK_TREE_HOOK = tools/hooks/clock_tree.tcl
export ROUTED_HOOK CLOCK_TREE_HOOK

# SIMULATION
SIM = poppy

# EQUIVALENCE
EQUIV = eqcheck

# equiv_run: top, netlist, synthesis stages, sources, libraries, work folder, black boxes.
# The job is tools/eqcheck/TOP.yaml. The RTL reads past the end of some vectors, so an x of the
# reference may take any value, and the run starts from two cycles of reset.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# work folder with its inputs one level down.
define equiv_run
rm -rf $(6) && mkdir -p $(6)/in
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(7)) -o $(6)/in/reference.v $(4)
cp $(2) $(6)/in/netlist.v && cp -r $(3) $(6)/in/stages
sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(5),'$(lib)')))|" \
	-e 's|@THREADS@|$(THREADS)|' tools/eqcheck/$(1).yaml > $(6)/job.yaml
cd $(6) && $(EQUIV) --config job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)
