slice-07 and slice-08: a larger RTL and a taller outline
========================================================

The slice RTL changed twice after slice-03, while the flow was being run.
The last version has 6,029 registers against 5,769, and synthesis gave
23,327 cells and 4,654 um2 against 22,559 cells and 4,566 um2. Placed in
the 80 x 126 um outline of slice-03 (slice-07), it filled 55.2% of the core.

::

   Design area 5316 um^2 55% utilization.
   Sequential cell                        6029    2197.96

We grew the die to 80 x 129 um, which puts the same cells at 54.0%
(slice-08). The width and the placement of macros and pins are unchanged.

.. list-table::
   :header-rows: 1

   * -
     - slice-03
     - slice-07
     - slice-08
   * - registers
     - 5,769
     - 6,029
     - 6,029
   * - die (um)
     - 80 x 126
     - 80 x 126
     - 80 x 129
   * - placed area (um2)
     - 5,202
     - 5,316
     - 5,322
   * - utilization
     - 54.1%
     - 55.2%
     - 54.0%
   * - WNS func, slow (ps)
     - +55.5
     - +77.7
     - +63.9
   * - cells in chains
     - 721 or 722
     - 753 or 754
     - 753 or 754
   * - SLVT cells
     - 1.7%
     - 1.3%
     - 0.6%

In slice-08 the worst path runs from an input FIFO register of bank 0
(``head_data``) through the tracker's lookup to a slot's age register.
Both netlists of slice-08 were proved equal to the RTL, the CI checks
passed, and sign-off's early run on ``3_place.def`` passed lock, placement
(taps), exceptions, constrained and sdc.

What failed
~~~~~~~~~~~

Two runs on the intermediate RTL version did not prove the netlist of the
global placement equal to the RTL. The check reported a difference at the
read enable of ``u_bank1.u_ram_lo.u_macro`` in the 16th cycle, with an
incomplete witness, after the synthesis hints had left 36,580 points
undecided. The synthesized netlist of the same runs was proved equal.

In the first of the two, a source had changed while synthesis ran, and the
netlist still looked newer than the source. Synthesis now reads a copy of
the sources, the placed check builds its reference from that same copy,
and the netlist takes the copy's time. The second run had consistent
inputs and still failed. Its sources were overwritten by the next RTL
version before we could look closer, and with that version every check
passed. The cause of the second failure is not known. The reference for
the placed check is now also read with assertions ignored, as synthesis
reads the RTL.
