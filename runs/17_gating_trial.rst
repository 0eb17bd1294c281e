17: Release 2.0 gating, judged at placement, clock stage and global route
=========================================================================

This run builds the release-2.0 RTL (finer clock gating, section "Clock
gating" of the specification) with the flow from synthesis to global
routing, to judge the plan before detailed routing. It ran at commit 1fcf8ef
at four threads, in a build folder of its own. Two clock-stage trials came
before it: one on the RTL before design review R29 was fixed, whose capture
SRAM clocks passed two gates, and one that k-means left with a gate copy of
341 registers. Both were stopped once their logs showed the fault, and their
fixes are in 1fcf8ef.

Synthesis and placement
-----------------------

Synthesis gave 50,137 cells (50,058 in release 1.2), and every scan flop was
stitched into the eight chains (7,967 flops). Placement took 7 min 21 s.
Placed timing at ss with ideal clocks::

   core_clk     WNS   -0.499 ns  TNS     -2.712 ns  endpoints 15038
   hclk         WNS    4.995 ns  TNS      0.000 ns  endpoints 1007
   rf_clk       WNS   18.545 ns  TNS      0.000 ns  endpoints 218

The core_clk misses all start at the ``l1_ready`` input, which the SDC
times from 6.7 ns after the clock at the pin, and end in the scheduler's
state. With ideal clocks the capturing register's insertion delay of about
3.7 ns is not counted, so these paths are not a concern before the tree.
The trial before the R29 fix read +0.04 ns on the same paths and -0.09 ns
at worst, on a sync correlation path.

Clock stage
-----------

The clock stage missed two of its goals, so global routing was started from
its database by hand (``make -o cts global_route``).

======================  ===========================  ===========================
At ss, estimates        Release 1.2 (run 15 build)   Release 2.0 (this run)
======================  ===========================  ===========================
core_clk insertion      3.058 to 3.473 ns            3.443 to 3.968 ns
core_clk mean, skew     3.293 ns, 0.416 ns           3.684 ns, 0.525 ns
hclk insertion, skew    3.141 to 3.281 ns, 0.140 ns  3.184 to 3.715 ns, 0.531 ns
rf_clk skew             0.151 ns                     0.187 ns
worst clock-pin slew    0.180 ns                     0.176 ns
hclk offset             0.033 ns, 4 delay cells      0.223 ns, 6 delay cells
core_clk branches       60                           77
======================  ===========================  ===========================

The stage printed::

   [cts] FAIL: latest core_clk register at 3.968 ns, goal 3.750 ns
   [cts] FAIL: hclk offset 0.223 ns, limit 0.100 ns

The latest registers are in the free group ``core_clk_free_7`` at the east
end (3.821 to 3.968 ns). Once the units gate their banks, only about 145
core_clk registers stay ungated, scattered over the die, and the grouping
still asks for twenty registers a group, so the eight free groups are up to
1 mm wide. The four capture SRAM gates now take the free-running clock (R29)
and hang on leaves of these groups 342 to 518 um away, through the copies of
the leaf's parent buffer that R30 added, which load the groups' upper nets.
The 77 branches need ten taps and many trim stages to bring the early
branches within 0.45 ns of the latest one, which lifts the whole tree by
about 0.4 ns against release 1.2 and costs clock power. On hclk the AHB
slave's new gates (still sdlclkp_1, because the stage resizes only core_clk
gates) moved the crossing registers' mean.

Every SRAM gate stands 16 to 23 um from its macro's clock pin, with 0.048 to
0.052 ns of slew at its clock pin. Slacks at ss with the SRAM derate: read
5.32 to 5.68 ns, inputs 3.62 to 10.58 ns, gate select 3.70 to 10.58 ns.

Global route
------------

Global routing took 178 s, with no overflow::

   [global_route] Total          2146921        317302           14.78%             0 /  0 /  0
   [global_route] worst slack max -0.34
   [global_route] worst slack min 0.11
   [global_route] tns max -2.47

Release 1.1's global route read -0.18 ns and -1.03 ns, and its post-route
repairs ended at +0.188 ns on extraction. Detailed routing was started from
this database to measure the power and timing of a routed layout.

What follows
------------

- The clock stage must meet its goals without loosening them: small free
  groups where registers are scattered, a feed for the capture SRAM gates
  that does not load a register group's tree, resized hclk gates and a
  retuned hclk offset, and fewer trim stages.
- No power figure was taken at placement or at the clock stage. The
  project's own estimate on a placed database (a netlist simulation of the
  workload with OpenROAD's power report) was not finished.
