cts-6 to cts-8, place-8, grt-4 and grt-5: the clock structure with global-route parasitics
==========================================================================================

grt-3 (see :doc:`route-1`) showed that the gate clones of place-7 drove up to 24 registers each
without a tree, through up to 40 fF, and that the gated registers' clock slew reached 236 ps with
global-route parasitics. These runs tried the two fixes that it named, on the frozen RTL
(e6b2887), and then moved the last clock balancing to the global-route stage.

A tree under each gate (cts-6)
------------------------------

cts-6 built the tree of place-7 with ``CTS_GATE_TREES = 1``, so that the tree builder also buffers
each gate clone's net (7 threads). The builder's own balance left::

    clk at slow: 13776 registers, 765.8 / 823.2 / 915.2 ps, skew 149.3 ps
    clk: 952 BUFx4_ASAP7_75t_L cells ahead of 614 of 701 clock gates, target 864.0 ps
    clk at slow: 13776 registers, 838.1 / 855.3 / 913.0 ps, skew 74.9 ps
    SRAMs at slow: 19 pins, 855.9 / 867.1 / 878.9 ps

The skew after the delay passes was good, but the insertion delay rose from about 600 ps to
855 ps, every ps of which carries 5% OCV on its divergent part, and the SRAMs ended late against
their target of 834 ps. The run stopped in the ctrl_clk balancing because a script that it read
was edited while it ran; it was restarted, and then stopped in favour of cts-7, whose tree was
300 ps shorter. Its timing after repair was not reached.

Eight registers on a stronger gate (place-8, cts-7, cts-8)
----------------------------------------------------------

place-8 splits every gate into clones of at most eight registers on ICGx4
(``CLOCK_GATE_SPLIT = 8``, ``CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L``; 7 threads)::

    Split 126 clock gates into 2321 more clones of ICGx4_ASAP7_75t_L, at most 8 registers each
    4_place setup at slow: WNS -53.3 ps, TNS -10457.5 ps
    4_place hold at fast: WNS -13.8 ps, TNS -1268.4 ps
    4_place utilization: 49.9% (70414 cells, 11165 um2, macros 12968 um2, core 48351 um2)

Against place-7 (-30.8 ps) the worst path lost 22 ps: the enable of ``u_segment.u_hold_gate`` now
fans out to three times as many clones through five buffers.

cts-7 built the tree from place-8 with the gates driving their registers directly (7 threads)::

    clk at slow: 13776 registers, 454.7 / 484.9 / 620.4 ps, skew 165.7 ps
    clk: 4230 BUFx4_ASAP7_75t_L cells ahead of 2137 of 2442 clock gates, target 533.0 ps
    clk at slow: 13776 registers, 504.9 / 524.9 / 617.3 ps, skew 112.4 ps
    ctrl_clk against clk at the crossing registers: +0.8 ps (SS), -1.7 ps (FF)
    clk clock-pin slew at slow: worst 83.8 ps at u_segment.x_flags[0]$_DFF_P_/CLK, 40 of 13776 pins over 60 ps
    5_1_cts setup at slow: WNS -87.3 ps, TNS -43149.2 ps
    5_1_cts hold at fast: WNS 5.4 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 9269 hold buffers.
    5_1_cts utilization: 53.3% (85105 cells, 12785 um2, macros 12968 um2, core 48351 um2)

The insertion delay fell to 525 ps and the clock slew at SS to 84 ps at worst, against 321 ps in
cts-5's own estimate. The cost is in hold: 9,851 endpoints failed before repair, most of them scan
inputs between neighbours on different clones, whose delay chains diverge, and 9,269 hold buffers
went in. The worst setup path shows the late tail of the tree::

    clkbuf_leaf_388_clk -> 2 x BUFx4 -> u_segment.u_iterator_gate.u_icg_split15/GCLK   566.9 ps (launch)
    clkbuf_leaf_75_clk  -> 2 x BUFx4 -> u_decode_skid.u_main_gate.u_icg_split6/GCLK    487.3 ps (capture)
    u_segment.later$_SDFF_PP0_ -> split_slot_data[170]$_DFFE_PP_                       -87.3 ps

cts-8 took the delay step as 28 ps in place of 22, on the reading that the gates had overshot
their target. It changed nothing that counts (WNS -101.7 ps, latest register still at 625.5 ps,
9,020 hold buffers): the late tail is in the tree as built (620.4 ps before any delay cell), not in
the delay passes. The step stays at 22 ps.

With global-route parasitics (grt-4)
------------------------------------

grt-4 routed cts-7 globally (7 threads) and read the clocks and timing before repair::

    clk       all           13776    528.7    573.8    698.5    169.8
    clk       SRAM             19    654.2    692.7    728.4     74.2
    ctrl_clk against clk at the crossing registers: -46.6 ps (SS), -38.6 ps (FF)
    clk clock-pin slew at slow: worst 95.7 ps at u_segment.x_slot_data[231]$_DFF_P_/CLK, 52 of 13776 pins over 60 ps
    5_2_grt_unrepaired setup at slow: WNS -189.1 ps, TNS -78669.6 ps
    5_2_grt_unrepaired hold at fast: WNS -134.3 ps, TNS -117806.6 ps

The slew problem is gone (96 ps at SS at worst, against 236 ps), but the SRAM tree arrived about
150 ps later than the tree stage had estimated, and every one of the ten worst hold paths ends at
an SRAM input::

    clkbuf_2_0_0_clk/Y -> sram_clock_root/Y       103.7 ps   (long wire to the root)
    clkbuf_1_0_1_sram_clock/Y                    65.0 fF, 10 loads
    sram_clock_pin16488/Y                          93.0 ps
    u_banks.g_bank[7].u_bank.u_macro/clk         517.6 ps at FF, against a launch at 308.5 ps
                                                -134.3 ps (hold at FF)

The SRAMs' own tree spans the strip, and the tree stage estimates clock wires at M5's resistance
(``set_wire_rc -clock -layer M5``). Read with the platform's default clock estimate the same pin
arrives at 664 ps at SS, close to the global route's 693 ps: the M5 estimate is optimistic for
these long nets, while the global route is what detailed routing will follow. grt-4 then stopped
with a segmentation fault in its first clock pass (``insert_buffer`` before any
``detailed_placement`` in the session, inside ``dpl::Opendp::pointOffMacro``).

The clock pass at global route (grt-5 to grt-8)
-----------------------------------------------

The global-route stage now balances clocks again on the routed wires (``GRT_CLOCK_PASS = 1``)
before repair. Four tries shaped it:

- grt-5 delayed the early gates and leaves again, as at the tree stage. With global-route
  parasitics each inserted cell reroutes its nets at once (``est::IncrementalParasiticsGuard``
  into ``grt::GlobalRouter::updateDirtyRoutes``, read from a stack of the running process), and
  after 25 minutes the first pass had not ended. It was stopped; the gates and leaves keep the tree
  stage's balance.
- grt-6 hung each SRAM's pin buffer on a nearby net of the register tree (``hang_srams_on_tree``)
  and removed the separate SRAM tree, then stopped at the next estimate::

      [ERROR EST-0104] inconsistent parasitics state

- grt-7 kept the removed cells and routed the lane again in full after the move, and stopped with
  the same error. Moving pins by ``connect`` and ``disconnect`` after parasitics from global
  routes goes round the router's incremental updates, and a new route does not mend it.
- A side session on cts-7 with placement parasitics showed the first tap choice, the nearest tap
  that arrives early enough, clocking some macros at 287 ps against a target of 503 ps. The tap is
  now the nearest within 60 ps of the latest that qualifies.

So the SRAMs are hung on the register tree at the tree stage, after repair, where the placement
estimate reads the short new wires well, and the global-route stage only adds delay cells to the
SRAM clocks and the ctrl_clk root, through the incremental updates. For grt-8 the new tail of
the tree stage ran on the cts-7 database in a session of its own (14 threads)::

    19 SRAM pin buffers hung on the clk tree
    Removed 13 buffers without loads
    12 BUFx4_ASAP7_75t_L cells ahead of the SRAM clock pins, target 503.46290393639083 ps
    clk       all           13776    500.9    531.1    621.9    121.0   (SS)
    clk       SRAM             19    485.3    504.7    523.6     38.2   (SS)
    ctrl_clk against clk at the crossing registers: +3.8 ps (SS), +0.5 ps (FF)
    worst slack max -87.35
    worst slack min -1.59

grt-8 then routed it globally (14 threads). Before its clock pass, with global-route
parasitics::

    clk       all           13776    531.0    569.3    668.0    137.0   (SS)
    clk       SRAM             19    505.5    549.5    629.7    124.2   (SS)
    ctrl_clk against clk at the crossing registers: -34.5 ps (SS), -28.8 ps (FF)
    clk clock-pin slew at slow: worst 91.0 ps at u_segment.x_slot_data[231]$_DFF_P_/CLK, 49 of 13776 pins over 60 ps
    worst slack max -188.59
    worst slack min -43.54

Hold at the macros went from -134.3 ps (grt-4) to -43.5 ps at worst over the lane. Setup before
repair is unchanged at -189 ps. The clock pass then ran the tree stage's ctrl_clk balancing,
which measures the step of each cell with seven stages in all. That suits the tree stage's
360 ps, but here it overshot, and the pass cannot take stages out::

    ctrl_clk against clk at the crossing registers: -34.5 ps slow, -28.8 ps fast
    ctrl_clk against clk at the crossing registers: -14.7 ps slow, -15.8 ps fast
    ctrl_clk against clk at the crossing registers: +26.4 ps slow, +10.6 ps fast
    ctrl_clk against clk at the crossing registers: +74.7 ps slow, +38.7 ps fast
    ctrl_clk against clk at the crossing registers: +103.6 ps slow, +56.2 ps fast

grt-8 was stopped there. The global-route stage now trims ctrl_clk one stage at a time
(``trim_control_clock``): each stage is the cell whose step, taken from the steps above and
measured again once in, leaves the smaller offset at the worse corner.

grt-9 (the global route that the lane is routed from)
-----------------------------------------------------

grt-9 ran the stage with the trimmed ctrl_clk pass on the same database (14 threads, scripts of
ecccdaf)::

    added BUFx4_ASAP7_75t_L: -11.0 ps slow, -15.0 ps fast
    added BUFx2_ASAP7_75t_SL: +3.4 ps slow, -6.2 ps fast
    [INFO RSZ-0094] Found 1574 endpoints with setup violations.
       0* | ... | -188.592 | -67816.2 | ...
    final | ... | -157.692 | -65867.9 | ...
    [INFO RSZ-0046] Found 978 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    5_2_grt setup at slow: WNS -159.2 ps, TNS -75480.1 ps
    5_2_grt hold at fast: WNS -25.1 ps, TNS -25.1 ps
    5_2_grt utilization: 53.5% (86251 cells, 12912 um2, macros 12968 um2, core 48351 um2)

Global routing ended without overflow. ctrl_clk now meets clk within 10 ps at both corners with
global-route parasitics. Setup repair took four minutes and stopped at -157.7 ps. The worst path
shows what limits it::

    clkbuf_leaf_105_clk/Y          514.4
    3 x BUFx4 (tree-stage delay cells)   598.1
    u_decode_skid.u_main_gate.u_icg_split15/GCLK -> split_slot_data[213]/CLK   626.6 (launch)
    place11220/Y (BUFx12f)   110.9 ps,  _62237_/Y (OR3x1)   140.4 ps   (wire across the strip)
    u_segment.u_hold_gate.u_icg_split107/GCLK -> u_segment.hold_near_count[238]/CLK  1511.8 - 1000 (capture)
    -159.2 ps

The launching register's clock arrives 115 ps after the capturing one's. The tree stage put three
delay cells ahead of that gate to meet a placement-estimated target of 533 ps, and with routes its
branch came out late while the capture branch came out early: the skew that the tree stage
balanced with placement estimates does not hold with global routes (clk 531.0 / 569.3 / 668.0 ps
at SS). With no skew the path would miss by about 44 ps, in the wire from ``split_slot_data`` to
the segment stage. The next step is a skew pass measured on global routes but applied in a
session without them (decided from one measurement, with delay cells added to early gates and
removed from late ones), since inserting cells one by one with global-route parasitics is too
slow (grt-5) and moving pins there stops the estimator (grt-6, grt-7).
