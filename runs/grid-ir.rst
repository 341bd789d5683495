Power grid against the floorplan IR run
=======================================

After the M9 straps were split into a 1.6 um mesh, make ir on the floorplan of the first full
pass read more than twice the limit of 2.4% (16.8 mV)::

    Straps: M8 2.0 um every 8.0 um, M9 1.6 um pairs under the bump columns
    VDD: worst drop 59.54 mV, 8.51% of 0.70 V (limit 2.4%)
    VSS: worst drop 74.72 mV, 10.68% of 0.70 V (limit 2.4%)

The worst 74.7 mV sat on one row of cells at (90.5 to 93.5, 82.6) um beside the clock bank,
with the neighbouring rows near 18 mV. That row has its straps and vias like the others. Its
load does not: the lookup clock gate sits there, and the solver drew 1.03 mA from that one
cell. analyze_power_grid computes each instance's power itself from the activity and then adds
any power given with set_inst_power on top. The script gave every cell its power again, so
cells drew twice their power. The macros drew their Liberty power plus the 2.0 mW estimate,
and the clock gates, set to zero, kept the whole power of their clock load (0.72 mW for the
lookup gate) at one point. The solver's current sinks added up to 328 mA, where the stated
load of 85.9 mW of cells and 22 mW of macros comes to 154 mA. The script now gives only the
change from the tool's own figure: the clock share on each flop, the negative of each clock
gate's power, and the difference between 2.0 mW and each macro's Liberty power. With that change the
solver's sinks, written out with write_pg_spice on the new grid, add up to 154.5 mA with
2.86 mA on each macro. Note that the tool's own "Total power" line now shows only the changes,
so the report's first line is the one that gives the load.

The drop map with the corrected load still showed horizontal bands 16 um apart. Only every second M8 strap
had stacked vias down to M5 (414 of 920 crossings on VDD, 460 of 966 on VSS). Where an M6 strap
pair ran under an M8 strap, the stack's M6 landing would have touched the M6 strap of the other
net, and pdngen left the stacks out along the whole strap. The resistive losses of the solved
VSS grid were 29% in M9, 29% in M8 and 17% in M5, the rest spread over vias and the lower layers.

The M6 straps now run in the gaps between M8 straps, one net in each gap, at the M8 pitch. M8
went from 2 um spacing to the deck's 1 um, so each net has a 2 um M8 strap every 6 um. M9 went
to the deck's widest, 2 um with 1 um gaps. Every crossing now has its stack (1,242 for each
net), M5's share of the losses fell to 7 to 8%, and M8 and M9 now carry 60 to 64% of them. The
M5 to M8 stacks keep their six rows of cuts, and every pad still lands on two or three straps
of its own net.

Results
-------

All runs are make ir's script on the floorplan of the first full pass, with the same trial
placement. The diagnostic rows rebuilt the grid on that placement and solved it the same way.

.. list-table::
   :header-rows: 1

   * - Grid
     - Load
     - VDD worst
     - VSS worst
   * - M8 2 um every 8 um, M6 straps under M8, M9 1.6 um
     - counted twice (old script)
     - 59.54 mV, 8.51%
     - 74.72 mV, 10.68%
   * - same
     - corrected
     - 13.75 mV, 1.96%
     - 16.12 mV, 2.30%
   * - M8 2 um every 6 um, M6 in the gaps, M9 1.6 um (diagnostic)
     - corrected
     - 8.81 mV, 1.26%
     - 11.7 mV, 1.67%
   * - M8 2 um every 6 um, M6 in the gaps, M9 2 um
     - counted twice (old script)
     - 56.81 mV, 8.12%
     - 68.73 mV, 9.82%
   * - M8 2 um every 6 um, M6 in the gaps, M9 2 um
     - corrected
     - 8.40 mV, 1.20%
     - 10.23 mV, 1.46%

The worst VSS cells are now east of the staging macros in the south-east corner, about 65 um
from the nearest VSS bumps. The worst VDD cells lie along the north edge, about 40 um beyond the
last bump row. Both follow from the bump map, which stays as it is.

Not checked
-----------

- The sign-off drc check has not run on the new grid. The kit's deck was run on the grid's own
  shapes (M4 to M9 and their vias, streamed from the DEF without cells or macros). It gave the
  same 49 markers for the old and the new grid, all inside the via definitions, and none on the
  widths or spacings of M6, M8 or M9.
- The stacks add landings on M6 and M7 (2,484 per layer against 874 before), while M6 has
  fewer straps (one per net every 6 um instead of 5.4 um). The routing cost has not been
  measured by a global route.
- The load is still a flat activity of 0.2. The sign-off IR check, with the bench's workload
  on the routed netlist, has not run.
