# sky130hd platform of the open flow: LEF, Liberty, dont-use list, site and tap cell
PLATFORM = sky130hd
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_CORNER = ss_100C_1v60
FAST_CORNER = ff_n40C_1v95
SLOW_LIB = $(LIB_DIR)/sky130_fd_sc_hd__$(SLOW_CORNER).lib
FAST_LIB = $(LIB_DIR)/sky130_fd_sc_hd__$(FAST_CORNER).lib

SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export PLATFORM_DIR TECH_LEF SC_LEF TAP_CELL_NAME PLACE_SITE
