Integration notes
=================

Rengo-IRE is delivered to you as one hard block, ``rengo_ire``, built flat with ``ECHO_CHANNELS`` = 3, and as a
four-channel derivative (section Four-channel derivative).
The die is 2,234.4 x 1,398.6 um. Signals are routed on Metal1 to Metal5 inside the block, the supply
pins are TopMetal1 stripes, and TopMetal2 is yours. Revision A ships first. Revision B is an ECO on
revision A's routed database that moves the DAC bus to the north edge and tightens two port budgets
(section Revision B). Ports, registers and reset behaviour are given in the interface document.

Views
-----

``make views`` writes the views of revision A into ``build/rengo_ire/views/A/``, and those of revision B
into ``build/rengo_ire/views/B/`` once revision B's database exists (``make views REVB=1`` builds it
first). Each folder holds the files below. The same rules serve both revisions, with the database, the
parasitics and the functional constraints of each.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rengo_ire.gds``
     - Layout, the final GDS of the flow
   * - ``rengo_ire.lef``
     - Abstract: signal pins with their antenna figures, supply stripes on TopMetal1, one obstruction
       over each of Metal1 to TopMetal1
   * - ``rengo_ire_slow.lib``, ``rengo_ire_typical.lib``, ``rengo_ire_fast.lib``
     - Timing models at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C),
       functional mode, with ``VDD`` and ``VSS`` as supply pins
   * - ``rengo_ire.v``
     - Final netlist
   * - ``rengo_ire_slow.spef``, ``rengo_ire_typical.spef``, ``rengo_ire_fast.spef``
     - Extracted parasitics of the final layout at each corner
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of the functional and scan shift modes
   * - ``pin_order.txt``
     - Edge, order, centre and layer of every signal pin

Each timing model is written in an OpenROAD session of its own, with only that corner's cells, SRAMs and
parasitics loaded, because with several corners loaded the fast model takes the slow corner's
clock-to-output delay and would hide hold misses at your level. The models are written from the
functional constraints with the port driving cells removed, so that your own drivers are not counted
twice. Their arcs include the block's clock insertion delay, so you time the block from its clock pins
without adding a latency of your own. Each model declares ``VDD`` (primary power) and ``VSS`` (primary
ground) as ``pg_pin`` groups, with a ``voltage_map`` at the corner's supply of 1.08, 1.20 or 1.32 V and 0 V,
and every signal pin names ``VDD`` as its ``related_power_pin`` and ``VSS`` as its ``related_ground_pin``.
The timer's model writer lists the supplies as plain inputs, so ``flow/views.tcl`` rewrites them after
writing each model.

The pin order file is written from the database by ``scripts/pin_order.py``, which is then run a
second time to compare the file, the abstract and the three timing models with the database (pins,
edges, order, positions, layers, directions and supply stripes). ``scripts/check_views.py`` then
recomputes every signal pin's antenna figures from the database and the kit's LEFs and compares them
with the abstract, within 0.0001 um2 or 0.01%, whichever is larger. It also reads the abstract back
with OpenROAD's LEF reader, checks the supply groups and related pins of each timing model, and loads
each model into the timer. ``make views`` stops on any difference.

The project's constraint files compute each port budget from the mean clock arrival of the block's
registers (section Port budgets) with a helper of the sign-off environment. The constraint files among
the views are written by the timer from them on the final layout, with each budget referred to a
register clock pin, so they need no helper.

Each signal pin of the abstract carries antenna figures in LEF 5.8 syntax, so that your router and
antenna check can judge the nets that cross the block's edge. ``ANTENNAGATEAREA``, under
``ANTENNAMODEL OXIDE1``, and ``ANTENNADIFFAREA`` give the gate and diffusion area that the pin's net
reaches inside the block, on the pin's layer. ``ANTENNAPARTIALMETALAREA`` gives the metal inside the
block on each layer, which is the pin's own shape, the net's wires and the metal of its vias, plus the
partial metal that the kit lists inside the connected cells and SRAMs. ``flow/abstract.tcl`` computes
them from the routed database and the kit's cell and SRAM LEFs. A kit pin that lists its gate area on
several layers counts once, with its largest entry. In run 029's layout (the one that the figures were first
checked on) every input reaches one buffer
or delay cell and no diode, so its diffusion area is 0, and a diode that a long net of yours needs goes
on your side of the pin. ``htrans[0]`` is connected to nothing inside the block, so its gate and
diffusion areas are 0.

Outline and pins
----------------

Every signal pin is 0.3 um wide and 1.0 um long, on Metal2 on the south and north edges and on Metal3 on
the west and east edges, at a pitch of 3.84 um. Both clocks, both resets, scan and the AHB-Lite slave are
placed at the southwest, the sample input on the west edge beside the estimator band (centred at a fifth
of the edge's height), and the DAC bus of revision A
in the upper half of the east edge.

The tables below are generated from the database by the pin-order script, with the command
``make integration-doc VIEWS_LABEL="<run>"``. Each table numbers the pins of its edge from the south end
(west and east edges) or from the west end (south and north edges).

.. include:: integration_pins_a.rst

The north edge of revision A carries no pin east of x = 1,780 um. This stretch is reserved for revision
B's DAC pins, so your routes to the block must leave it free.

Clocks
------

Both clocks enter on the south edge near the southwest corner, ``clk_smp`` at x = 34.08 um and ``hclk``
at x = 41.76 um, and they are asynchronous to each other. The block's tree is built to an insertion delay
of 3.0 ns and a skew of 0.6 ns in each domain at the slow corner. The README gives the sign-off figures
of each run against these targets.

The tables below give the latency from each clock pin to the registers and SRAM clock pins, and to the
registers on port paths, at every corner. A latency is the midpoint of the early and late arrival with
the 5% derates applied, measured with an ideal edge at the clock pin, so your clock driver adds its own
delay. SRAM clock pins count as registers, and clock gates are left out.

.. include:: integration_figures_a.rst

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers, which is the Mean column
of the clock table above. For an input with budget [min, max] in a mode, your data must be stable at the
block's pin from (mean + max) after the clock edge at the block's clock pin until (mean + min) after the
next edge. For an output with budget [min, max], the block's data is stable at its pin by one period plus
mean minus max after the launching edge, and it holds until mean minus min after the next edge. The
timing models hold the same paths in detail.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, func (ns)
     - Output delay, func (ns)
   * - ``smp_iq``, ``smp_valid``, ``smp_sync``
     - ``clk_smp``
     - [0, 2.5] (revision B: [0, 3.2])
     -
   * - ``dac_iq``, ``dac_valid``
     - ``clk_smp``
     -
     - [0, 2.9] (revision B: [0, 3.6])
   * - AHB-Lite inputs, with ``hresetn``
     - ``hclk``
     - [0, 4.5]
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     - [0, 4.5]
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_smp``
     - [0, 2.5]
     - [0, 2.9]
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - [0, 2.5]
     - [0, 2.9]

In scan shift mode every port has [0, 10] ns on a 40 ns clock. ``rst_smp_n`` is asynchronous and is
bounded to one ``clk_smp`` period (7.143 ns) into its synchronizer, with no hold check. Every port is
judged with an ``sg13g2_buf_4`` driver and a 20 fF load. Sign-off holds the port registers within 300 ps
of the mean arrival, and the Offset column above gives where they lie.

The north edge from x = 1,780 um to the east corner carries no pin and no block-level route that a
later revision needs, so that the DAC bus can move there.

Revision B pins
---------------

Revision B moves ``dac_iq`` and ``dac_valid`` to the north edge, east of x = 1,780 um, on Metal2 at the
same 3.84 um pitch. Every other pin stays where revision A has it. The pins are centered on the DAC
output registers and run west to east in this order, which ``eco/revb_dac_pins.txt`` holds:

.. literalinclude:: ../eco/revb_dac_pins.txt
   :lines: 2-

On run 044's layout they lie from x = 2,068.3 um (``dac_valid``) to x = 2,191.2 um (``dac_iq[31]``).
Each port has a x4 buffer halfway between revision A's port buffer and its pin.

In revision B they are timed with an output delay of 3.6 ns, and the sample inputs with an input delay
of 3.2 ns, both from the mean clock arrival. The shift mode is the same in both revisions.

Clocks and resets
-----------------

Both clocks enter at the southwest corner, from the chip's clock block, and are asynchronous to each
other. The block's own tree is to add at most 3.0 ns of insertion delay in each domain at the slow
corner; in run 044 ``clk_smp`` takes 2.02 ns with 0.44 ns of skew and ``hclk`` 0.48 ns in revision A, and
2.31 ns with 0.54 ns and 0.49 ns in the derivative (``make check-clock-tree`` on sign-off's parasitics).
Port budgets count from the mean clock arrival at the registers, so the top should balance its clock
to the block's pin with that insertion in mind. ``hresetn`` must be released in step with ``hclk``, as
AHB-Lite requires; it is timed as an AHB input at 4.5 ns. ``rst_smp_n`` may come from any source.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal1 stripes, 2.2 um wide at a pitch of 75.6 um for each
net, running over the whole core height. The block places no shape on TopMetal2, which is left to you,
and the abstract obstructs TopMetal1 over the whole block, so your straps over the block run on
TopMetal2 and reach the stripes with TopMetal1 to TopMetal2 vias only.

The block's static IR drop is judged at the slow corner with feed points where your TopMetal2 straps
cross its stripes. The feed points assume horizontal straps every 150 um for each net, ``VDD`` from a
quarter pitch above the core's south edge and ``VSS`` half a pitch above ``VDD`` (``STRAP_PITCH_UM`` in
the Makefile, written out by ``scripts/power_sources.py``). A coarser pitch raises the block's drop. The
3% limit per rail of the specification covers the whole path from your supply pads to the block's
cells, so the drops of the two levels add. The block takes half of it, 1.5% (16 mV of the slow corner's
1.08 V) per rail, and your grid down to the strap crossings the other 1.5%. In run 044 revision A's drop at
this pitch was 0.229% (2.48 mV), the larger of its two rails.

Halos and keep-outs
-------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so you cannot route through the block
below TopMetal2. Leave a routing channel along the south, west and east edges where the pins are, and
along the east part of the north edge for revision B (section Revision B). The die has a margin of 24 um
on the west and east and 15.12 um on the south and north between its edge and the block's rows. Inside
the block every SRAM has a 10 um halo. These need nothing from you.

Scan
----

Full scan uses eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are clocked by
``clk_smp`` and chain 7 by ``hclk``, so no chain mixes clocks and none needs a lockup latch. Hook each
chain to your tester in its own clock domain. Hold ``scan_en`` at 1 to shift, at 25 MHz on both clocks,
and at 0 in functional use, where it is held by case analysis. The chain lengths are in the table in
section Clocks.

Resets
------

Each domain has its own active-low reset, and either can be asserted alone. ``rst_smp_n`` may come from
any source, since it passes a two-flop synchronizer in ``clk_smp``. ``hresetn`` must be released in step
with ``hclk``, as AHB-Lite requires, because it is used directly as a synchronous reset and is timed as
an AHB input. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_smp_n``
     - 24 ``clk_smp`` cycles and 12 ``hclk`` cycles, whichever is longer (171 ns)
   * - ``hresetn``
     - 8 ``hclk`` cycles and 5 ``clk_smp`` plus 4 ``hclk`` cycles, whichever is longer (80 ns), with
       ``clk_smp`` running

At power-up, start both clocks, hold ``rst_smp_n`` low for at least 171 ns and ``hresetn`` for at least 80
ns (at 140 and 100 MHz), and release them in either order. The hclk side answers transfers with ERROR until it has seen the
release of ``rst_smp_n``, at most 3 ``clk_smp`` cycles plus 3 ``hclk`` cycles after ``rst_smp_n`` rises.
``make check-reset`` simulates both resets applied from power-up, ``rst_smp_n`` for 16 ``clk_smp`` cycles,
which is shorter than its minimum, and ``hresetn`` for 8 ``hclk`` cycles
(``tests/cases/reset_minimum.txt``), and checks that ``dac_valid``, ``hreadyout``, ``hresp`` and
``scan_out`` are known after the release. The interface document, section Resets, gives the outcome of a
transfer in flight at either reset.

Revision B
----------

Revision B changes only what the late change of the statement of work asks for. It is an ECO on revision
A's routed database with the clock tree frozen.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - ``dac_iq``, ``dac_valid``
     - east edge, upper half
     - north edge, east half (x at least 1,117.2 um, within the reserve east of about 1,780 um)
   * - DAC output budget, func
     - [0, 2.9] ns
     - [0, 3.6] ns
   * - Sample input budget, func
     - [0, 2.5] ns
     - [0, 3.2] ns
   * - Clock tree, latencies, macros and every other pin
     - as built
     - unchanged
   * - Instances added or moved
     -
     - at most 4% of revision A's

New or moved port flip-flops sit on existing clock leaves and scan chains, so the clock table above holds
for both revisions, and a scan chain can only grow by the flip-flops that revision B adds. Revision B has its own functional constraints, and its views come from
its own database. The order of the DAC pins is set by revision B's pin placement, and the table below is
filled from its database by ``make integration-doc``.

.. include:: integration_pins_b.rst

Four-channel derivative
-----------------------

The derivative ``rengo_ire_ch4`` is the same block with four echo channels and 11 SRAMs, on a die of
2,386.08 x 1,493.10 um. It has the same ports, pin edges, port budgets, clocks, resets, supply stripes and scan
chains as revision A, and no revision B, so its north edge carries no reserve. ``make views
LEVEL=rengo_ire_ch4`` writes its views into ``build/rengo_ire_ch4/views/rengo_ire_ch4/`` by the same rules. Its
feed points for IR drop are those of its own stripes, every 150 um (``signoff/rengo_ire_ch4_power.toml``). The
tables below are generated from its views as for revision A.

.. include:: integration_pins_ch4.rst

.. include:: integration_figures_ch4.rst
