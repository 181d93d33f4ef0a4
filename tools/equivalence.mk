# Equivalence of the newest layout netlist against the RTL, with eqcheck

EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 600

# Netlist under test
# Empty takes the newest layout stage in ORFS_RESULTS; EQUIV_NETLIST=$(SYNTH_NETLIST) checks synthesis.
EQUIV_NETLIST ?=
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

# Sources, the package first
# The PLL comes from its Liberty view as a box; its port stub would read as an empty module.
EQUIV_RTL = rtl/frc_pkg.sv $(filter-out rtl/frc_pkg.sv rtl/frc_pll.sv,$(RTL_FILES))

EQUIV_LIBS ?= $(SLOW_CELL_LIBS) $(MACRO_LIBS)

# Logs, the job and the prepared inputs stay in EQUIV_DIR; the console and summary.txt there
# carry only the verdict and the first lines of the diagnosis.
equivalence:
	@EQUIV_WORK=$(EQUIV_DIR) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_HINTS=$(EQUIV_HINTS) \
	EQUIV_LIBS="$(strip $(EQUIV_LIBS))" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	ORFS_RESULTS=$(ORFS_RESULTS) DESIGN_NAME=$(DESIGN_NAME) \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LAYPNR=$(LAYPNR) \
	tools/equivalence.sh $(EQUIV_RTL)

.PHONY: equivalence
