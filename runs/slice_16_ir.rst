slice-16: static IR drop within the slice's share
=================================================

The sign-off run of slice-15, whose M5 straps over the macros stood at half
the earlier pitch, passed every check but ``ir`` (the fault run of
``gatesim`` was listed as pending)::

   FAIL  ir           0 of 2 items passed, 943 s
           fail drop/VDD: 0.64414 % (at most 0.6), 4.51 mV at u_bank1.u_ram_lo.u_macro (74.714, 18.048)
           fail drop/VSS: 0.60914 % (at most 0.6), 4.26 mV at clkbuf_macro_u_bank1_u_ram_lo_u_macro (68.958, 32.94)

Two causes
----------

The slice is fed only where the top's M7 straps cross its M6 straps. The
top's straps of each net stand every 7.632 um, and its last VDD strap over
a slice lies at x = 79.344 um. The slice's M6 straps ended at the core's
edge, at x = 78.894 um, so that strap fed nothing, and ``u_bank1.u_ram_lo``
(x 71.6 to 80.0 um) had no VDD feed east of x = 71.712 um. The macro at the
west edge, ``u_bank0.u_ram_lo``, has a feed over its middle and dropped
2.9 mV against 4.5 mV.

On VSS the worst cells lay in the top row of the gaps between the macros of
each bank (y = 32.9 um). Binned by 4 um, the drop there was 2.6 to 4.3 mV,
against 0.6 to 1.2 mV in the rows below. The rails in the gaps reach the
grid only through the core's M5 straps, which stood every 5.4 um.

Fix
---

- The slice's M6 straps run to its edges (``-extend_to_boundary``), so each
  row of straps takes 11 VDD and 11 VSS feeds instead of 10 and 11. The
  abstract's M6 pins follow, and the top's grid joins them at the new
  crossings.
- The core's M5 straps stand every 2.7 um.

``make slice-power-sources`` now reads the slice's final DEF, since that is
where sign-off reads the straps, and wrote 275 points for each net.

Result
------

.. list-table::
   :header-rows: 1

   * -
     - slice-15
     - slice-16
   * - VDD drop, worst
     - 0.644%, 4.51 mV at ``u_bank1.u_ram_lo``
     - 0.46%, 3.24 mV
   * - VSS drop, worst
     - 0.609%, 4.26 mV beside ``u_bank1.u_ram_lo``
     - 0.47%, 3.30 mV
   * - source points, VDD and VSS
     - 250, 275
     - 275, 275
   * - setup slack, SS (ps)
     - +72.0
     - +70.6
   * - hold slack (ps)
     - +10.1
     - +7.0
   * - router markers
     - 0
     - 0
   * - wire (um)
     - 198,873
     - 203,818

The sign-off run of slice-16 passed every check but ``gatesim``, which
failed only because the pending row of the fault run was still in place.
The macro model now compares instance names without their escape
characters and ``u_`` prefixes, since the netlist flattened for gate-level
simulation names the macro ``\u_u_bank1.u_ram_hi.u_macro``, and the fault
run found its macro on both netlists. The row was removed.

What was not checked
--------------------

- The macro's supply current is the 3 mW that the limits give it, drawn at
  the centre of the macro, so the drop at the macros is an estimate.
- The extra M5 straps take 11.5% of the M5 tracks where they took 5.8%.
  Global routing ended with 7 gcell edges over their derated capacity, all
  with free tracks (tightest 104%), and the router with no marker.
