# Wuppertal-SQF synthesis settings

export DESIGN_NAME = sqf
export DESIGN_NICKNAME = sqf
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/sqf_pkg.sv $(filter-out rtl/sqf_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                       $(sort $(wildcard model/macros/*.v))
export SDC_FILE = constraints/full.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros from the platform
MACROS = fakeram_256x64 fakeram7_256x34 fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The kit ships no layout for the register files, so the GDS merge must accept empty cells.
export GDS_ALLOW_EMPTY = fake.*

# slow corner for mapping
export CORNER = WC

# Flip-flops take the first threshold voltage. RVT logic and all SLVT cells are kept out of
# mapping by DONT_USE_CELLS on make's command line, so logic maps to LVT and SLVT comes from repair.
export ASAP7_USE_VT = RVT LVT SLVT

# Mapping for delay: no adder map, and the whole netlist through one final ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep every unit as its own module so that cells carry their unit's name and the stat counts units.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map the RTL's register arrays to flip-flops word by word, so that they keep the RTL's names.
export SYNTH_CANONICALIZE_TCL = $(abspath flow/synth_names.tcl)
