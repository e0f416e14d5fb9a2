Japonica-RCP timing budgets
===========================

Japonica-RCP has two clocks, ``core_clk`` on ``clk`` and ``apb_clk`` on
``pclk``, which are asynchronous. Both levels are timed in three modes,
and every mode is set by case analysis on the test inputs. The flow reads
one SDC for each level (``sdc/rcp_top.sdc``, ``sdc/rcp_slice.sdc``) with
the test inputs free, so that shift paths are repaired along with the
functional ones. Sign-off reads a mode file (``sdc/rcp_top_func.sdc`` and
so on), which fixes the test inputs and then reads the same SDC.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``apb_clk``
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
   * - func
     - 1.0 ns
     - 10 ns
     - 0
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1
     - 0
   * - bist
     - 1.0 ns
     - 10 ns
     - 0
     - 0
     - 1

The slice has ``scan_en`` only. Its ``bist_*`` inputs are ordinary
registered inputs, so its BIST mode is timed like its functional mode.

Every clock carries 30 ps of setup and 8 ps of hold uncertainty. Cells and
nets are derated by 5% early and late. The ``fakeregfile_128x64`` macro
has a typical view only and is derated by 10%. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output drives 10 fF. The slice's timing
views are written with ``port_drivers`` set to 0, because ``write_timing_model``
would otherwise add the clock port's driver to every arc. Port delays count
from the mean clock arrival at the registers (``at_mean_arrival``), so a
budget means the same before and after the clock tree is built.

Slice ports
-----------

Every slice port except the scan ports is registered on both sides of the
boundary. A path across it starts at a register in one level and ends at a
register in the other, so one cycle is split between the two levels. The
longest lanes belong to ``u_slice3``. They run about 240 um between its
pins and the packer, and between its pins and the west ingress ports.

We estimated the pieces in OpenSTA with the LVT cells at the slow corner
(SS, 0.63 V, 100 C) and the platform's wire estimate for signal nets
(32.3 ohm/um, 0.173 fF/um).

.. list-table::
   :header-rows: 1

   * - piece
     - delay
   * - ``DFFHQNx1`` clock to output
     - 50 to 56 ps
   * - ``DFFHQNx1`` setup
     - 16 to 23 ps
   * - 240 um lane, four ``BUFx6f`` at 60 um
     - 163 ps
   * - 240 um lane, four ``BUFx4`` at 60 um
     - 240 ps
   * - input or output buffer and 40 um inside the slice
     - about 45 ps

The top's side of an inbound path is the clock-to-output of its boundary
register and the lane. With the weaker repeaters this is 56 + 240 = 296 ps.
We allow 25% for detours in the channels and around the bend, which gives
356 ps, then 5% of late derate (374 ps) and 30 ps for the boundary
register's distance from the mean clock arrival. The top needs about 400 ps.

The slice's side is the input buffer, a short wire and the setup of its
boundary register: 45 + 23 = 68 ps, or about 100 ps with derate and the
same 30 ps of clock offset.

Of the 1000 ps cycle, 30 ps go to uncertainty. We give the top 600 ps and
the slice the remaining 370 ps. The lane side gets the larger share and a
margin of about 200 ps, because it crosses the narrow channels where
repair has little SLVT to spare. The slice keeps more than three times
what it needs. Outbound paths are split the same way: the slice's
register, output buffer and wire take about 135 ps of its 370 ps, and the
lane and the top's register take about 400 ps of the 600 ps.

For hold, every lane, control and BIST input of the slice is launched by
a register of the top. Its earliest arrival at a slice pin is that
register's clock-to-output at the fast corner (25 ps) and one repeater
(19 ps), less 30 ps of clock offset, so the minimum input delay of these
inputs is 14 ps. Flat hold checks this across the levels. A minimum of 0
cost each slice about 120 hold buffers at the clock tree stage for hold
that the top already gives. The scan inputs keep a minimum of 0, because
they run from the top's pins without a register. The minimum output delay is 0, so the slice
holds its outputs for the 8 ps of hold uncertainty. Any further hold
margin toward the top's registers is repaired on the top's lanes, where
the top is timed against the slice's fast view.

The scan ports are not registered at the top. ``scan_in``, ``scan_out``
and ``scan_en`` run from the south pins to the slice, up to about 250 um
for ``u_slice0``. The tester takes 10% of the period at the top pin, and
the wire about 30% at 1 GHz (with repeaters and derate), so the slice's
scan budget is 40% of the period. In shift mode the same shares are 1 ns
and 4 ns of a 10 ns period.

.. list-table::
   :header-rows: 1

   * - slice ports
     - input (min, max)
     - output (min, max)
   * - ``rst_n``, ``rsp_*``, ``msg_*``, ``cfg_*``, ``bist_*``
     - 14 ps, 600 ps
     - 0, 600 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 0, 40% of the period
     - 0, 40% of the period

The slice's 10 fF load stands for about 58 um of lane wire and the input of
the first repeater. Flat timing across both levels, with the parasitics of
both layouts, confirms the split.

The flat view times both levels with the top's port budgets, and these
must count from the same register as in the top's own sign-off. Taken over
the flat design, the mean arrival would include the slices' registers,
which are clocked at other times than the top's, so every budget of the top
would move (by 13 to 19 ps in runs top-14 and top-15). The flat view
therefore reads the top's resolved SDC of the mode and corner, which names
the register of the top that the top's sign-off takes as its reference. A
budget then means the same in the top's sign-off, in the hand-off SDC that
chip integration receives and in the flat view.

Top ports
---------

The budgets of the functional and APB ports are the specification's. A
ready output takes the budget of its channel. The other ports get budgets
that we derive here.

.. list-table::
   :header-rows: 1

   * - top ports
     - clock
     - input (min, max)
     - output (min, max)
   * - ``ing_valid``, ``ing_data``, ``ing_ready``
     - ``core_clk``
     - 0, 500 ps
     - 0, 500 ps
   * - ``req_valid``, ``req_data``, ``req_ready``
     - ``core_clk``
     - 0, 450 ps
     - 0, 450 ps
   * - ``flit_valid``, ``flit_data``, ``credit_valid``
     - ``core_clk``
     - 0, 400 ps
     - 0, 400 ps
   * - ``mbist_done``, ``mbist_fail``
     - ``core_clk``
     - 
     - 0, 500 ps
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``core_clk``
     - 0, 10% of the period
     - 0, 10% of the period
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``apb_clk``
     - 0, 10% of the period
     - 0, 10% of the period
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - ``apb_clk``
     - 0, 100 ps
     - 
   * - APB ports
     - ``apb_clk``
     - 0, 4 ns
     - 0, 4 ns
   * - ``rst_n``
     - none
     - at most one ``core_clk`` period
     - 
   * - ``presetn``
     - none
     - at most 5 ns
     - 

``mbist_done`` and ``mbist_fail`` come from registers of the BIST
controller in the band and reach the south edge over at most 164 um, which
is the reach of an ingress port, so they take the ingress budget. They
change once at the end of a run and are then held. The test inputs are
constant in every sign-off mode, and their budget serves only the flow,
which leaves them free. They are timed from ``apb_clk``. ``test_mode``
drives no logic and has no load in the routed netlist. ``mbist_mode``
reaches registers of both clocks, and its paths into the core fall under
the crossing bounds, which leave 900 ps for its buffer tree. The scan
enable tree is not timed in any mode. Sign-off holds ``scan_en`` by case
analysis in all three modes, and the flow sets every path from
``scan_en`` false, so the tree gets slew and load repair only and its
delay is reported nowhere. Scan capture is not a required mode. Chain 39
holds the APB flops and shifts on ``pclk``, so its ports are timed
against ``apb_clk``.

Timing exceptions
-----------------

Each exception below stands in the SDC with its reason beside it.

Case analysis
~~~~~~~~~~~~~

The mode files hold ``test_mode``, ``scan_en`` and ``mbist_mode`` at the
values of the mode table. These are the values that the tester or the
system applies for the whole of each mode. Note that a reset is never held
by case analysis, so resets are timed in every mode.

Resets
~~~~~~

``rst_n`` and ``presetn`` are asserted asynchronously and released through
``reset_sync``. Neither has an input delay. Each gets a maximum delay with
clock latency ignored, and its hold check is removed.

- ``rst_n`` reaches the asynchronous clear of the core's reset
  synchronizer, and forces ``ing_ready``, ``req_ready`` and ``flit_valid``
  low as soon as it falls. Release is resynchronized by the two stages of
  ``reset_sync``, so a hold or removal check against ``clk`` has no
  meaning there. One ``core_clk`` period (10 ns in shift mode) bounds the
  wire to the synchronizer and the gating of the ready outputs. ``rst_n``
  goes through the synchronizer in every mode, because the design has no
  test bypass of its resets (Japonica-RCP specification, section Clocks,
  modes and resets).
- ``presetn`` reaches the APB reset synchronizer and forces ``pready`` low.
  The timer counts ``pready``'s output delay of 4 ns inside a maximum
  delay to that port, so the bound is half an APB period (5 ns), which
  leaves 1 ns for the path itself.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every path between ``core_clk`` and ``apb_clk`` ends either on the first
stage of a ``sync_2ff`` synchronizer, or on a register that takes data
which a synchronized handshake holds stable. Both directions get a maximum
delay of one ``core_clk`` period with clock latency ignored, and their
hold checks are removed. These exceptions are true for three reasons:

- A first synchronizer stage samples a signal that is asynchronous to its
  clock, so setup and hold against the other clock mean nothing there. Its
  second stage resolves the metastability.
- Held data is launched at least one source edge before the handshake
  flag that qualifies it. The flag needs two destination edges in the
  synchronizer, so the data is stable for at least two destination
  periods before it is sampled. A bound of one period, plus the difference
  of the two trees' latencies, lies well inside that.
- The bound keeps each crossing path short. Without it the timer would time
  the crossing against the closest edges of two unrelated clocks, which
  is either meaningless or too loose.

No clock group or full false path is used, so every crossing keeps a
bound. The synchronizer structure itself is checked on the netlist by the
sign-off crossing check.

Endpoints without a check
-------------------------

Some endpoints of each level have no setup check, no hold check, or
neither, and each needs a reason. ``make unchecked-endpoints`` opens each
level as sign-off times it, with the hand-off SDC of the mode, and sorts
these endpoints by reason (``scripts/unchecked_endpoints.tcl``). Setup and
hold are taken at SS and hold again at FF, where the counts are the same.
The run fails on an endpoint that fits no class, and when
``check_setup`` calls an endpoint unconstrained that the run found with a
check. Its totals equal those that the hand-off SDC sessions print when
the files are read back.

Two kinds are counted. The timer's own endpoints are register data,
enable, scan and asynchronous pins, macro inputs and output ports. Pins
that case analysis or a tie cell holds constant are dropped from the
timer's endpoints and lack both checks; they are counted apart.

.. list-table:: Top, endpoints of the timer without setup, hold
   :header-rows: 1

   * - class
     - func, shift
     - bist
     - why no check is needed, or what bounds them
   * - revision ties
     - 7, 7
     - 7, 7
     - the other input of each read-decode term that a revision bit at 0
       holds low; the read data bit is constant, and a metal change of the
       revision turns the cut pin into a timed path of the same kind
   * - macro write clocks
     - 4, 4
     - 4, 4
     - ``wclk`` of each flit buffer macro has no arc to an output and is the
       reference of the write pins' checks, which are timed
   * - cut off by case analysis
     - 5, 5
     - 645, 645
     - inputs of cells whose output is held by ``mbist_mode``: in func and
       shift the BIST controller's start and cycle logic, which
       ``mbist_mode`` low keeps idle; in bist mainly the packer's bypass
       into the flit output register, which then takes only the flit
       buffer's read data
   * - clock stopped
     - 0, 0
     - 2,272, 2,272
     - D and SI of the 1,136 ingress skid and request registers whose clock
       gates ``mbist_mode`` closes; they keep their value through a BIST
       run, and func and shift time them
   * - launched by stopped registers
     - 0, 0
     - 69, 69
     - pins whose every startpoint is one of those registers
   * - reset synchronizers
     - 0, 6
     - 0, 6
     - ``RESETN`` of ``u_rst_core``, ``u_rst_ports`` and ``u_rst_apb``:
       removal is a false path and recovery is bounded by the maximum delay
       of the reset (section Resets)
   * - clock domain crossings
     - 0, 5
     - 0, 5
     - D of each synchronizer's first stage: hold is a false path and
       setup is bounded by one core period (section Clock domain
       crossings)
   * - total
     - 16, 27
     - 2,997, 3,008
     -

.. list-table:: Top, pins held constant, without setup or hold
   :header-rows: 1

   * - held by
     - func, shift
     - bist
   * - ``scan_en``, held in every mode
     - 6,681
     - 6,681
   * - ``mbist_mode``
     - 1
     - 39
   * - tie cells (macro write masks, the reset synchronizers' SETN and D,
       D of ``prdata`` bits that every register reads as 0)
     - 273
     - 273
   * - the spare flops' ties (D, SI and SE)
     - 123
     - 123

The slice has ``scan_en`` only, so its three modes give the same counts:
its four macros' ``wclk`` pins (4 without setup, 4 without hold), and held
pins of ``scan_en`` (6,327), tie cells (256, the macros' write masks) and
the spare flops' ties (69). ``scan_en`` is held in all three modes, and the
flow sets its paths false, so the scan enable tree is not timed in any
mode at either level (section Top ports).

Release 1.2's hand-off SDCs left 7 endpoints without setup and 18 without
hold in func, and 2,989 and 3,000 in bist. The revision ties add 7 of each
in release 1.3, and the spare flops add only held pins, since their clock
pins are tied. Two further endpoints in func and one in bist could not be
traced, because release 1.2's layouts were not kept. The figures are those
of runs slice-20 and top-21.
