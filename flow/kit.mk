# views of the installed kit that synthesis and layout share
KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_TECH_LEF = $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_CELL_LEF = $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
KIT_CELL_LIB = $(KIT_PLATFORM)/lib/sg13g2_stdcell

# the memories' own views in the kit, as the block's settings name them; the platform's copy of the 512x64
# memory gives its outputs a load limit a thousand times too small
KIT_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_SRAMS = $(BUFFER_MACRO) $(MAP_MACRO)
KIT_SRAM_LEFS = $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/lef/$(sram).lef)

KIT_SLOW_LIBS = $(KIT_CELL_LIB)_slow_1p08V_125C.lib $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
KIT_FAST_LIBS = $(KIT_CELL_LIB)_fast_1p32V_m40C.lib $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
