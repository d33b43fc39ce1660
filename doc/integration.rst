Integration notes
=================

Rengo-IRE is delivered as one hard block, ``rengo_ire``, with ``ECHO_CHANNELS`` = 3. This page is for
the chip team that places it. Ports and registers are in the interface document.

Views
-----

``make gds`` writes the block's GDS, and ``make signoff`` rebuilds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Where ``make`` writes it
   * - Synthesized netlist
     - ``build/rengo_ire/1_synth/rengo_ire.v``
   * - Final netlist, DEF and database
     - ``build/rengo_ire/final/``
   * - GDS
     - ``build/rengo_ire/final/rengo_ire.gds``
   * - Constraints by mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Revision B netlist, DEF, database, GDS and SPEF by corner
     - ``build/rengo_ire/revb/`` (``make revb``)
   * - Revision B constraints
     - ``constraints/func_revb.sdc``, ``constraints/shift.sdc``

Outline and pins
----------------

The die is a rectangle at 1.6:1, sized for 52% starting utilization. Its size follows from synthesis
and is given in the README with the run that produced it. All signal pins are on Metal2 (south edge)
and Metal3 (west and east edges), 0.3 um wide, at a pitch of 3.84 um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position, in order
   * - ``clk_smp``, ``rst_smp_n``, ``hclk``, ``hresetn``
     - south
     - from x = 34 um, west to east
   * - AHB-Lite: ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hready``, ``hwdata``,
       ``hrdata``, ``hreadyout``, ``hresp``
     - south
     - from x = 60 um, west to east, bit 0 first in each bus
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - from y = 40 um, south to north
   * - ``smp_iq``, ``smp_valid``, ``smp_sync``
     - west
     - centered on mid-height, south to north
   * - ``dac_iq``, ``dac_valid``
     - east
     - centered at three quarters of the height, south to north

The north edge from x = 1,780 um to the east corner carries no pin and no block-level route that a
later revision needs, so that the DAC bus can move there.

Revision B pins
---------------

Revision B moves ``dac_iq`` and ``dac_valid`` to the north edge, east of x = 1,780 um, on Metal2 at the
same 3.84 um pitch. Every other pin stays where revision A has it. The pins are centered on the DAC
output registers and run west to east in this order, which ``eco/revb_dac_pins.txt`` holds:

.. literalinclude:: ../eco/revb_dac_pins.txt
   :lines: 2-

On run 010's layout they lie from x = 2,087.5 um (``dac_valid``) to x = 2,210.4 um (``dac_iq[31]``).
Each port has a x4 buffer halfway between revision A's port buffer and its pin.

In revision B they are timed with an output delay of 3.6 ns, and the sample inputs with an input delay
of 3.2 ns, both from the mean clock arrival. The shift mode is the same in both revisions.

Clocks and resets
-----------------

Both clocks enter at the southwest corner, from the chip's clock block, and are asynchronous to each
other. The block's own tree is to add at most 3.0 ns of insertion delay in each domain at the slow
corner; the layout of run 010 does not meet that yet for ``clk_smp`` (see the README), while ``hclk``
takes about 0.5 ns.
Port budgets count from the mean clock arrival at the registers, so the top should balance its clock
to the block's pin with that insertion in mind. ``hresetn`` must be released in step with ``hclk``, as
AHB-Lite requires; it is timed as an AHB input at 4.5 ns. ``rst_smp_n`` may come from any source.

Power
-----

The block's supply pins are its TopMetal1 stripes (``VDD`` and ``VSS``). TopMetal2 belongs to the top
and carries no block shape. The static IR-drop figure assumes that the top's TopMetal2 straps cross the
block's stripes every 150 um and are joined to them there; a coarser strap pitch raises the drop. The
IR-drop limit of 3% is shared with the top, since the drops of the two levels add.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 in ``clk_smp`` and chain 7 in ``hclk``.
Shift at 25 MHz with ``scan_en`` high; hold ``scan_en`` low in functional use.
