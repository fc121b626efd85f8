Integration notes
=================

These notes give what the chip must provide around each copy of the block.
Ports and registers are described in the interface description, and the
function in the specification.

Clocks and resets
-----------------

``core_clk`` runs at up to 85 MHz and ``hclk`` at 50 MHz, asynchronous to each
other. In scan shift both ports carry the 20 MHz shift clock.

``hresetn`` must be asserted for at least two ``hclk`` cycles and released
synchronously to a rising edge of ``hclk``, as AHB requires. The block takes it
without a synchronizer, so that a transfer in the first cycle after release is
not lost, and times it as an input with a 9.0 ns budget. A release that is not
synchronous to ``hclk`` is outside the block's timing.

``core_rst_n`` may be asserted and released at any time. It must stay low for
at least four ``hclk`` and four ``core_clk`` cycles. A core reset clears every
track enable and sets the core-reset interrupt status, so software must enable
the tracks again at a record boundary.

``test_mode`` and ``scan_en`` are held at 0 in function. ``test_mode`` at 1
takes the core reset straight from its port.

Pins
----

=======  ====================================================================
side     ports
=======  ====================================================================
west     ``sample_data``, ``sample_valid`` (from the equalizer)
east     ``link_*`` (to the formatter)
north    AHB-Lite, ``irq``, ``hclk``, ``hresetn``
south    ``core_clk`` and ``core_rst_n`` near the middle, ``test_mode``,
         ``scan_en``, ``scan_in``, ``scan_out``
=======  ====================================================================

Signal pins are on met2 (north and south edges) and met3 (west and east
edges). The block routes signals on met1 to met4 only.

Power
-----

The block's supply pins are its vertical met4 straps of ``VPWR`` and
``VGND``, in pairs in each band. The bands are separate islands of met4,
because met4 cannot cross the SRAM rows, so the chip must feed every band from
met5. Horizontal met5 straps of the chip must cross the block at the following
heights, measured from the bottom edge of the die, so that every band has at
least one ``VPWR`` and ``VGND`` pair and no two pairs are more than 180 um
apart:

=======  ===========  ===========  ==========================
pair     VPWR y (um)  VGND y (um)  over
=======  ===========  ===========  ==========================
0        18           26           south band
1        178          186          reliability buffer row
2        338          346          reliability buffer row
3        498          506          middle band
4        658          666          middle band
5        818          826          metric store row
6        978          986          metric store row
7        1138         1146         north band
=======  ===========  ===========  ==========================

The pitch is 160 um. The south band spans only 10.88 to 30.90 um, so pair 0
has little room to move. Each strap is joined by via4 to every met4 strap of its
net that it crosses in a band. The SRAMs have no met5 obstruction, so the
straps may pass over them. The block's static IR drop is computed with feed
points only at these crossings and is held within 3% of the supply on each
rail. The chip's own drop to these straps comes on top.

Each SRAM is counted at 4 mW in the power figures.
