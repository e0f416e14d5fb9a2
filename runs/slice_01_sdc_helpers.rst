slice-01: constraints that synthesis could not read
===================================================

The first synthesis of the slice RTL stopped after the netlist was
written. The slice SDC sources the sign-off helpers (``sdc.tcl`` under
``/opt/signoff``) to get ``at_mean_arrival``. Synthesis reads an SDC in a
sandbox that allows only the SDC's own folder, so the ``source`` line
failed, ``at_mean_arrival`` was unknown and the 18 port delay lines that
use its result failed after it. The run record turned those failures into a
non-zero exit, and make stopped.

Without port delays, synthesis reported 314 port bits as untimed and built
their logic for area, so the netlist could not have been used anyway.

The fix lets the synthesis script read the helpers' folder
(``tools/synth.tcl``). The rerun read every line of the SDC.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - SDC lines that failed
     - 20
     - 0
   * - untimed port bits
     - 314
     - 0
   * - cells
     - 22,621
     - 22,559
   * - registers
     - 5,769
     - 5,769
   * - area with macros (um2)
     - 4,569.6
     - 4,565.6
   * - exit
     - failed
     - passed
