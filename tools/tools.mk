# ============================================================================
# tools.mk : tool command lines for every flow stage
# ============================================================================

# Synthesis
SYNTH_CMD     = gatesyn
SYNTH_RUN     = $(SYNTH_CMD) tools/synth.tcl
SYNTH_EFFORT ?= medium

# The partition is built at high effort. With the decision word's forwarding
# logic of release 1.6 its routed utilization read 65.3% at medium effort
# and 64.8% at high (4,289 against 4,229 um2 of cells), for about 50 s more
# of synthesis, and its routed setup slack rose from 17.1 to 20.4 ps.
CORE_SYNTH_EFFORT ?= high

# Layout, one session a stage, threads pinned
PNR_CMD  = laypnr
PNR_RUN  = $(PNR_CMD) -no_init -no_splash -threads $(THREADS) -exit

# Pictures from a stage's DEF, since the layout tool draws none
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Static drop of the placed top. The layout tool's own drop analysis read
# 5.31% on VDD where sign-off read 9.71% on the same grid, load and feed
# points, and the open tool reads 9.72%, so it runs this step from the DEF.
DROP_RUN = openroad -no_init -no_splash -threads 1 -exit

# Final SPEF of each level and the reference extraction of the routed top
# for the port clock step. The layout tool's extraction read the top's
# clock tree mean insertion 20 ps below the open tool's on the same DEF,
# rules and cut resistances, and port leaves from 7 ps early to 6 ps late
# against it; sign-off extracts with the open tool, which gives its SPEF
# byte for byte. It reads the DEF, since it can't read laypnr's database.
RCX_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit

# Layout hooks sourced by the stage scripts
PNR_HOOKS = tools/pnr_hooks.tcl

# Simulation
SIM_CMD   = poppy

# Equivalence of a level's netlist with its RTL
EQUIV_RUN = sh tools/equiv.sh

# Simulation template for the project's own checks: each check fills in
# {files} (a file list), {top} and {threads}
SIM_RUN = $(SIM_CMD) sim -f {files} --top {top} --threads {threads}
