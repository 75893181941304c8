# Place and route runs the stock flow's make on the router of this team.
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PNR_THREADS ?= 8

# The platform sets its own list, so the flow gets it on the command line.
# The scan flops are swapped in as SDFHx1, and the repair may size them up.
# Of the SLVT cells only the two clock-tree buffers are left free.
PNR_DONT_USE_SLVT = A*_SL C*_SL D*_SL F*_SL H*_SL I*_SL M*_SL N*_SL O*_SL S*_SL T*_SL X*_SL \
	BUFx?_ASAP7_75t_SL BUFx?f_ASAP7_75t_SL BUFx1?_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* $(PNR_DONT_USE_SLVT)

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	DONT_USE_CELLS='$(PNR_DONT_USE)'

# one script in a session of the router, for checks and views
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)

# The tree builder spends skew on data paths unless it is bounded. The
# partitions' port budgets count from the registers' mean clock arrival,
# so their trees are held to 30 ps of skew.
export PNR_CTS_SKEW = -max_skew 30

# At normal effort the repair took the top's miss for out of reach and
# stopped early (RSZ-9960), and priced area as if the core were full
# (RSZ-9933). The partitions sat 16 ps short of the period at global
# route with it. At high effort, with area cheap and the ends within reach
# closed as well, the slice met at global route and the top gained 19 ps.
export PNR_EFFORT = high
export PNR_AREA_PER_PERIOD = 20
export PNR_CLOSE_REACHABLE = 1

# After detailed routing the partitions read 12 to 20 ps worse than at
# global route. A repair on extracted wires, which routes its changes,
# took both to positive setup and hold slack in 15 s.
export POST_DETAIL_ROUTE_TCL = $(abspath tools/routed_repair.tcl)
export FOOTPRINT_TCL = $(abspath tools/floorplan_dont_use.tcl)
export PNR_SESSION_TCL = $(abspath tools/session.tcl)

# the router's own limits on the nets between partitions, for the top
export LINK_ROUTING_TCL = $(abspath tools/link_routing.tcl)

# a buffer of its own at every port, kept by every repair
export PORT_BUFFERS_TCL = $(abspath tools/port_buffers.tcl)
