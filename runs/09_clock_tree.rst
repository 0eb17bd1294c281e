Clock tree redesign
===================

The clock stage of runs 05 and 08 ran a trunk from the southwest pin to the
die centre, let the tree builder build each half again below it, and then
delayed every gated branch to the latest one. The stage report of run 08
showed where the time went (ss, placement estimates)::

  0.04  core_clk (in)
  1.73  core_clk_trunk_0 .. _2 (clkbuf_16, 1,000 um apart)
  0.40  core_clk_west
  0.90  two levels that the tree builder built again below the half
  0.70  core_clk_delay_8 .. _11 (delay to the latest branch)
  0.34  u_sched.u_table_gate.u_cell (sdlclkp_1)
  1.23  three levels below the gate
  5.45  at lev_table[150]

Every trial below was judged at the clock stage on its own report, with the
SRAM clock pins counted as sinks, before any routing. Figures are at ss on
placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 44 18 12 26

   * - Tree
     - core_clk insertion (ns)
     - Skew (ns)
     - Note
   * - Run 08 (trunk to the die centre, branches delayed to the latest)
     - 4.872 to 6.358
     - 1.486
     - 
   * - Tree builder alone from the port, run-08 placement
     - 4.488 to 5.291
     - 0.803
     - 0.80 ns on the port wire alone, 37 balancing buffers
   * - Same with a buffer at the pin
     - 6.060 to 7.317
     - 1.256
     - the builder's balancing added 14 buffers in a row
   * - Hub at the centre of the branches, run-08 placement
     - 2.779 to 3.707
     - 0.928
     - pin buffer driving 1.8 mm to the hub, one buffer per branch
   * - Hub, new placement (read registers at the SRAMs), early branches
       on weaker branch buffers
     - 3.053 to 3.888
     - 0.835
     - 55 clock pins over 150 ps at tt (gate pins up to 607 ps)
   * - Spine with repeaters every 1 mm, gates up to 1,000 registers
     - latest 4.265 before delays
     - 
     - trunk of four stages
   * - Spine every 2 mm, gates up to 150 registers and 200 um
     - latest 4.605 before delays
     - 
     - 70 branch buffers load the trunk
   * - Spine every 2 mm, gates up to 300 registers and 400 um (the flow)
     - 3.382 to 4.111
     - 0.729
     - hclk 3.618 to 3.917 (skew 0.298), rf_clk 1.561 to 1.708

The cause of the long insertion delay was the structure, not the buffer
sizes. The pin drove a long wire, the tree builder built each half's levels
again, and every branch was then delayed to the latest one. The delays were
needed because gates with 2,500 registers had deep subtrees. The fix gives
every branch the same short stages. There is a buffer at each pin, and each
branch has one buffer on the trunk and one run to a gate at its registers'
centre. Gates with more than 300 registers, or spread wider than 400 um, are
cloned, so that no subtree is deep.

The hub won at first. Once the capture read registers stood beside their
SRAMs (see below), the branches spread from x = 270 um to 2,830 um, and runs
of up to 1.6 mm from a central hub gave 0.3 to 0.6 ns of slew at the gates'
clock pins at tt, against the 150 ps limit. The spine keeps every run across
the band at about 400 um or less. It reaches the east end in two stages of
up to 2 mm, because a long stage costs less per millimetre at ss than a
short one. Smaller gate groups (150 registers) put 70 branch buffers on the
trunk and made it slower, so the flow keeps 300.

Early branches were first made later by weaker branch buffers on their long
runs, which broke the slew limits (review finding R15). They are now delayed
by clkbuf_2 stages beside the branch buffer. The stage counts are chosen on
estimates, and four trimmed branches ended up to 0.22 ns past the latest
undelayed branch (3.889 ns) once the repairs and legalization had run, which
sets the 4.111 ns. The post-route repair therefore takes the last stage out
of any delayed branch that extraction shows later than the latest undelayed
one. Tried on the clock-stage database, that brought the latest register
from 4.111 to 3.930 ns.

The clock stage did not meet the plan's 3.6 ns budget. The latest
undelayed branch reaches 3.889 ns on estimates, and on run 08 extraction
read the tree about 0.37 ns shorter than the estimates. The figures on
extracted parasitics at ss, tt and ff come from the own clock report on the
final database (run 10).

The same run placed the SRAM read registers. Global placement holds each
register whose D pin is driven by a dout0 pin beside that pin, and the
floorplan check now measures the distance. All eight macros pass at 15 to
19 um (limit 100 um), where the run-08 placement had up to 1,151 um, and no read-data net
has a buffer. The repair stage now buffers ``test_mode`` and ``scan_en``
with their case analysis lifted.
