Engine first pass: detailed routing and the checks across both levels
=====================================================================

This record follows the global route of ``spine_routing.rst`` (commit 08ee0b0,
no overflow). It covers the first full detailed route of the engine and the
project's own checks that link both levels.

Detailed routing
----------------

The route stage started detailed routing on the globally routed database with
8 threads. Its first iteration took about 45 minutes and its second ran at
about 5 minutes for every tenth of the die::

   Completing 100% with 15851 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 19104 violations.
       Completing 40% with 15681 violations.

At that rate the run would not converge within the working session, and a
stopped session ends every run, so it was stopped after 70 minutes. A second
run from the saved global-route database (``5_1_grt.odb``), with 11 threads
and the iteration limit set to 1 to reach a first GDS, ended its first
iteration after 30 minutes with more violations than the 8-thread run::

   [INFO DRT-0199]   Number of violations = 19566.
   [INFO DRT-0195] Start 1st optimization iteration.

The limit of 1 still runs a second iteration, which would have ended too late
for the GDS and the sign-off run, so this run was stopped as well. The routed
engine, its GDS and its whole sign-off run remain open. The next run should
route from ``5_1_grt.odb`` with the whole machine, and the violations of its
first iterations should be read by region (the route report lists each with
its layer and box) before more iterations are spent.

Checks across both levels
-------------------------

The netlist does not change in detailed routing, so the engine's netlist was
written from the globally routed database, with parasitics estimated from the
placement (``estimate_parasitics -placement``). The tile side used the tile's
routed netlist and sign-off's extracted parasitics. The engine figures below
therefore rest on estimated top-level wires and are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``tests/scan_shift`` on the engine
     - PASS
     - 22 chains (16 tile chains of 1,146 flops, four ``eclk`` chains of 1,013 to 1,021, two ``fclk`` chains of 521 and 526), 1,242 shift cycles, ``rail_req`` high in every cycle, no SRAM chip enable while shifting
   * - ``tests/clock_arrival``
     - PASS
     - tile copies minus spine registers: -15.8 to +1.9 ps at SS, +2.9 to +18.1 ps at FF, against the 30 ps bar
   * - ``scripts/vt_mix.tcl`` on the engine
     - PASS
     - 17,257 RVT and 13,333 LVT cells, no SLVT
   * - ``tests/flat_timing``, ``func`` and ``evoff``
     - PASS at SS and FF
     - paths across a tile pin: setup +0.7 ps at SS and +240.5 ps at FF, hold +83.7 ps at SS and +8.5 ps at FF
   * - ``tests/flat_timing``, ``shift``, first run
     - FAIL at SS
     - setup -5,959.7 ps on 39,065 endpoints, every one behind ``scan_en``
   * - ``tests/flat_timing``, ``shift``, corrected constraints
     - PASS at SS and FF
     - setup +3,164.3 ps at SS and +4,252.6 ps at FF, hold +83.7 ps at SS and +8.5 ps at FF

The tile registers sit between 15.8 ps before and 1.9 ps after the spine's at
SS, and 2.9 to 18.1 ps after them at FF, because the tile pins lead their
target by 25 ps after the clock tree. The worst single pair across a tile pin
is 78.7 ps apart at SS (``u_crossbar.g_dest[7].cross_q[39]`` against
``u_tile2/xb_export[39]``), and the setup slack of that crossing is the +0.7 ps
above, so the tile's port budget holds with nothing to spare on the
estimated wires.

Shift-mode constraint fault
---------------------------

The shift-mode failure is a fault in the engine's shift constraints, not in
the layout::

   Startpoint: scan_en (input port clocked by shift_fclk)
   Endpoint: u_tile3/u_node_file.g_group[15].u_snapshot_gate.u_icg
                          4000.00 4318.54 ^ input external delay
                          1000.00 1000.00   max_delay
                                  -5959.67   slack (VIOLATED)

``scan_en`` carries a 4 ns input delay on both shift clocks, and the 1 ns bound
on crossings between ``shift`` and ``shift_fclk`` was written from the clocks,
so it also capped every ``scan_en`` path. The top's own sign-off in shift mode
would have failed on its own registers in the same way. The bounds now start
at the registers of each clock, and the shift mode then passed at both
corners (table above).

Not run
-------

The engine's converged detailed route, its final extraction and its whole
sign-off run, and flat timing and the clock arrival check with extracted
top-level wires.
