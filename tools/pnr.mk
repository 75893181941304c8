# Place and route runs the stock flow's make on the router of this team.
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PNR_THREADS ?= 8

# the platform sets its own list, so the flow gets it on the command line
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	DONT_USE_CELLS='$(PNR_DONT_USE)'

# one script in a session of the router, for checks and views
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)
