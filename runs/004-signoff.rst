..  ===========================================================================
..  004-signoff.rst  Whole sign-off from a clean checkout
..  ===========================================================================

==========================================
Run 004: sign-off from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a fresh clone of
commit c247d32, with an empty build folder. It rebuilt synthesis, every
layout stage, the GDS and the views, ran the whole sign-off in both modes at
SS, TT and FF, and then the own checks, in 27 minutes 55 seconds. The
sign-off wrote its figures to ``runs/signoff.csv``.

The fixes of run 003 held: the reset inputs are padded for hold in shift,
each bank has a clock leaf of its own, and the unread register-bus bits are
listed with their reason. Global routing ended with no overflow (16.8% use,
the tightest area at 88%), detailed routing and the ECO with no violation.
The verdict lines were these.

.. code-block:: text

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
          note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 58 of the die's 289 windows; --seed draws others
          note: 80873 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS precoder_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: 9 passed, 0 failed

The main figures are listed below against run 003.

============================  ==============  ==============
Figure                        Run 003         Run 004
============================  ==============  ==============
setup, func SS                +40.3 ps        +43.9 ps
setup, func TT and FF         +225, +274 ps   +240, +283 ps
hold, SS, TT, FF              +29, -13, +11   +27.4, +17.2, +10.8 ps
clock skew                    51.1 ps         30.0 ps
port skew                     39.9 ps         16.9 ps
clock-pin slew, TT            81.5 ps         41.0 ps
insertion, core and ctrl SS   not balanced    219.7, 227.0 ps
synthesized cells             33,954          33,987
placed cells                  41,512          42,229
cell area                     7,178 um2       7,269 um2
utilization                   49.6%           49.9%
wire length                   284,749 um      277,792 um
router and DRC violations     0, 0            0, 0
power, TT, workload           74.3 mW         74.9 mW (57.0 in the banks)
static IR drop                0.32%           0.32% (2.25 mV)
mutants caught                29 of 30        30 of 30, 20 of 20 control
coverage, lines and branches  99.4%, 98.7%    99.4%, 98.8%
failed checks                 4               none
============================  ==============  ==============

Run 003's hold of -13 ps was in ``scan_shift`` at TT. The own checks gave
eight chains of 1,477 (six), 1,471 and 97 flops shifting cleanly on the final
netlist, no unknown control output after both resets from X on the RTL and
the netlist, 4,320 weights each at 6, 7, 8 and 9 cycles from the bank read to
the output register (at most 9), and SLVT at 2.1% of cells at the first
placement (47.9% utilization) and 4.9% at the end.

Left unchecked. The kit has no antenna rules, so ``antenna`` is not
applicable. The DRC deck samples 58 windows of the die. The drop is fed at
the block's M9 pin shapes as ideal supplies. Every figure that touches the
SRAM rests on its typical view and is an estimate.

.. image:: 004-final.png
   :width: 400
