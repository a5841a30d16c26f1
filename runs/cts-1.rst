cts-1: first clock tree
=======================

The clock-tree stage ran on the placement of place-3 (no scan yet). The SRAMs' clock pins were
taken off the tree builder and given leaf buffers of their own beside the nearest register leaf,
the clock wires were estimated on M5, and the stage then repaired setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min / mean / max arrival (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 13,085
     - 526 / 622 / 752
     - 226
   * - ``clk``
     - FF
     -
     - 322 / 382 / 469
     - 147
   * - ``ctrl_clk``
     - SS
     - 75
     - 623 / 629 / 633
     - 10
   * - SRAMs on ``clk``
     - SS
     - 19
     - 649 / 711 / 778
     - 129

``scripts/clock_balance.tcl`` puts ``ctrl_clk`` 9.0 ps before ``clk`` at SS and 7.0 ps after
it at FF at the crossing registers, inside the 10 ps target. Hold repair added 9,412 cells,
mostly HB4xp67 delay cells (4.3% of the area), because the SRAM clocks arrive about 90 ps after
the register mean and the macros need 50 ps of hold.

The worst setup paths fell in three groups::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_clk_reset.stage1$_DFF_P_
                                -239.8   slack (VIOLATED)
    Startpoint: out_ready (input port clocked by clk)
    Endpoint: u_readout.u_skid.g_entry[1].u_gate.u_icg
                                -138.0   slack (VIOLATED)
    Startpoint: u_rotate.first_word[1]$_DFF_P_
    Endpoint: u_readout.u_head_gate.u_icg
                                -136.2   slack (VIOLATED)

The reset paths are an artefact of the constraints. Their input delay counted from the mean
register arrival, so after the tree about 620 ps of insertion landed on a bound that ignores
clock latency. The reset inputs now count from the clock at the pin in ``func.sdc``, and in
``shift.sdc``, where the synchronizers are bypassed, they are plain clocked inputs.

The other two groups are clock-gating checks. A gate sits high in the tree, so its clock comes
about 150 to 200 ps before the clock of the flops it feeds, and an enable that is computed late
in the cycle (from ``out_ready``, or from the write stage's retirement) misses. The next step is
in the RTL: take the enables of the small gated groups (the egress skid entries, the read-out head)
from registers, or leave those groups ungated, rather than repairing the paths in the flow. The
clock skew of 226 ps at SS and the late SRAM clocks must come down before detailed routing, so
detailed routing was not started. Global routing was stopped after 19 overflow iterations on a
netlist that was already out of date.
