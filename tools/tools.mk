# kit and flow locations
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELL ?= RM_IHPSG13_1P_256x32_c2_bm_bist

STDCELL_SLOW_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW_LIB ?= $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
SRAM_FAST_LIB ?= $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
SRAM_LEF ?= $(SRAM_DIR)/lef/$(SRAM_CELL).lef
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef

THREADS ?= 8

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT ?= $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_CMD = THREADS=$(THREADS) STDCELL_LIB=$(STDCELL_SLOW_LIB) SRAM_LIB=$(SRAM_SLOW_LIB) TECH_LEF=$(TECH_LEF) \
  SDC_DIR=/opt/signoff $(SYNTH_EXE) $(SYNTH_SCRIPT)

# place and route
PNR_EXE ?= /usr/local/bin/laypnr
PNR_CMD = $(PNR_EXE) -threads $(THREADS) -exit
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# static timing by the open timer that sign-off runs, for the hand-off slack check: on an output whose budget
# counts from a reference register, the router's timer takes that register's early clock arrival with
# reconvergence credit where sign-off takes its late arrival, 61 ps apart at the fast corner of one layout
STA_EXE ?= sta
STA_CMD = $(STA_EXE) -no_splash -exit

# layout pictures and DEF reading
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# extraction of the hand-off parasitics, by the open extractor that sign-off runs: the router's own extraction
# gave 12% more wire capacitance than sign-off's on the same layout
EXTRACT_CMD = openroad -no_init -no_splash -exit

# simulation and equivalence
SIM_EXE ?= poppy
SIM_CMD = $(SIM_EXE) sim
EQUIV_EXE ?= eqcheck
EQUIV_CMD = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) $(PROJECT_ROOT)/tools/equiv.sh

# clock tree skew bound of the router's tree builder, which otherwise spends skew on timing
CTS_SKEW_ARGS ?= -max_skew 0.25
