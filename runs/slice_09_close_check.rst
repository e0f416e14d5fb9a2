slice-09: the close check at the limit, and x in the RTL
========================================================

A further RTL version (5,509 registers, 22,656 cells after synthesis) went
through the CI flow in 1 min 42 s and through detailed placement in the
80 x 129 um outline, where it fills 51.6% of the core. Setup still closes
in every mode, but only by 6.5 ps. The worst path is the close check, from
the head of a bank's input FIFO through the tracker's lookup of all 64
slots to a slot's age register, 22 cells deep::

   Startpoint: u_bank1.head_data[7]$_DFF_P_
   Endpoint: u_tracker.g_slot[17].age[1]$_DFFE_PP_
      41   27.2   97.8  107.7  231.4 ^ rebuffer1611/Y (INVx6_ASAP7_75t_L)
                                939.7   data arrival time
                                946.2   data required time
                                  6.5   slack (MET)

The row compare fans out to 41 slot comparators behind one buffer tree,
and the fill and age decisions follow it in the same cycle. Shortening it
is work for the RTL. The clock tree has not been built on this version.

What failed
~~~~~~~~~~~

The equivalence check of the synthesized netlist ended without an answer
after 16 min, and again after 14 min with the reset named. Synthesis had
warned that a read of a FIFO's six entries can pass their end
(``rcp_slice_fifo.sv``, line 63), where simulation gives x and the netlist
any value, and the reference lists those x values. The check required the
netlist to agree whatever value each x takes, which it cannot. Following
the tools' guidance for such references, the check now lets an x that the
RTL leaves open take any value in the netlist, and only where the
reference lists one. Both netlists of this version were then proved equal
in 58 s. The claim is weaker at those points: the FIFO read past its end
is unchecked until the RTL bounds the index or uses eight entries.

The difference that the placed check reported on the intermediate RTL of
slice-07 may have had the same cause. That was not confirmed.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - synthesized netlist
     - no answer, 16 min
     - equal, 10 s
   * - placed netlist
     - not run
     - equal, 14 s
