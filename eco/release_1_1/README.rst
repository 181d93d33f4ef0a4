Release 1.1 ECO
===============

These are the scripts and patches of the release 1.1 ECO, kept as they stood at commit
8d69a26, which is the commit at which they run. There the stage was ``flow/eco_peak_floor.tcl``,
the configuration ``signoff/matapedia_frc_peak_floor.toml``, and the make include and hook of the
tools lay in ``tools/`` (kept here in ``tools/eco_release_1_1``). Later releases carry the 1.1
function in their sources, so no make target of a later commit reads these files.

Release 1.1 adds the PEAK_FLOOR register and the fourth flag condition. It is made as a
functional ECO on the routed 1.0 database, so the 1.0 sources, scripts and sign-off configuration
stay as they are and ``make`` still rebuilds the 1.0 database from them.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``rtl.patch``
     - the RTL change: the register, its decode and read-back, the static crossing to the peak
       tests, the compare and the AND into the flag term
   * - ``tests.patch``
     - the model, the case generator, the regenerated and new cases, the top-level bench, the
       ring agent and the unit benches for 1.1; 0x0D replaces 0x06 as the unknown address
   * - ``eco.mk``
     - the patched copy in ``build/eco/src`` (the last commit with both patches applied), its
       design description for sign-off, and its checks
   * - ``peak_floor_patch.sv``
     - the patch logic between the registers of the 1.0 netlist, which synthesis maps to cells
   * - ``start_check.py``
     - the check that the ECO starts from the released 1.0 database

The ECO stage itself is ``flow/eco_peak_floor.tcl``. It reads the 1.0 database, adds the fifteen
PEAK_FLOOR scan registers and the synthesized patch logic, moves the D pins of the registers
whose next state changes onto the patch, hangs the new registers on ring clock leaves, splices
them into the ring clock's scan chain and writes the new chain list. Then only the new cells are
placed and only the changed nets are routed, and the script fails if any start cell has moved.
Its sign-off configuration is ``signoff/matapedia_frc_peak_floor.toml``.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco-source``
     - the patched copy
   * - ``make eco-bench``, ``make eco-cases-check``, ``make eco-unit``
     - the patched bench, model cases and unit benches, run inside the copy
   * - ``make eco-function``
     - sign-off's function group on the patched copy (also in ``make ci``)
   * - ``make eco-synth``, ``make eco-new-cells``
     - synthesis of the patched copy, and the count of new cells that bounds the ECO
   * - ``make eco-stage``, ``make eco-final``, ``make eco-views``
     - the ECO stage, its final database and GDS, and its hand-off views
   * - ``make signoff-1.1``
     - sign-off of the ECO and the project's own checks on it; ``make signoff`` runs 1.0 first
