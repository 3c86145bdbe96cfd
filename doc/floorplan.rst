Floorplan
=========

The placer is given regions only for the units that are tied to a bank or to
the line buffer EBRs, and it places the core engines (map engine, gather,
interpolators, row scheduler, statistics) freely between them. This is the
``edges`` mode of ``flow/floorplan.py``, which ``scripts/pnr.py`` loads with
``--pre-place`` on every run. nextpnr's grid of the LFE5U-85F is 127 x 96
tiles with y = 0 at the top, where banks 0 and 1 lie. EBR rows run at y = 22,
46, 70 and 82 and multiplier rows at y = 10, 34 and 58.

Regions
-------

==================  ===================  ===============================  ==========================================
Region              Box                  Contents                         Why there
==================  ===================  ===============================  ==========================================
``receiver_a``      0, 56 to 50, 94      detector A PHY and receivers,    bank 6 (lower left) holds group A's pairs
                                         gain and offset of beamlets 0-7
``receiver_b``      76, 56 to 126, 94    the same for group B             bank 3 (lower right) holds group B's pairs
``buffer_left``     16, 40 to 62, 74     line buffers of beamlets 0-6     EBR rows 46 and 70, beside receiver A
``buffer_centre``   40, 40 to 86, 74     line buffers of beamlets 7, 8    both half engines read these two beamlets
``buffer_right``    64, 40 to 110, 74    line buffers of beamlets 9-15    mirror of ``buffer_left``
``link_a``          0, 2 to 42, 38       link A transmitter and FIFOs     bank 7 (upper left) holds link A's pairs
``link_b``          84, 2 to 126, 38     link B transmitter and FIFOs     banks 2 and 3 (right) hold link B's pairs
``system``          34, 0 to 92, 32      host port, register bridge       bank 1 (top right) holds RGMII and the
                                                                          oscillator
``sdram``           2, 0 to 62, 24       capture controller, writer,      bank 0 (top left) holds the SDRAM
                                         read capture, readout, record
                                         FIFOs
==================  ===================  ===============================  ==========================================

Boxes are given as the top-left and bottom-right tiles, both included.

The regions overlap on purpose. A constrained cell that finds no free bel in
its region stops the placer, so every box holds well more than its cells.
The line buffer read registers carry no beamlet in their names, and the
script follows their data input back to the EBR to find their region.

The cells constrained to each region and the hard blocks inside its box, in
the committed seed 3 of the release 2.2 run (commit 6928e8e), are listed below
(``scripts/region_table.py`` writes the table from the run's ``stdout.txt``).

.. include:: floorplan_regions.inc

Placement
---------

.. image:: ../runs/2026-12-23-release-6928e8e-seed3.png

The picture shows the placement of the committed seed of the release 2.2 run
(commit 6928e8e, seed 3), one square a tile, in the colour of the unit with
most cells in that tile, paler where the tile holds few cells. White rows
are the EBR and multiplier rows. ``scripts/placement_png.py --cells`` draws
it from the cell list that ``scripts/pnr.py`` writes before routing
(``placement.tsv``).

==================  ===========================================
Colour              Unit
==================  ===========================================
red                 detector A PHY and receivers
orange              detector B PHY and receivers
blue                line buffers
green               map engine
purple              row engine (gather, interpolators, packers)
yellow              line window
grey                statistics
light and dark      link A and link B
teal
brown               capture unit and SDRAM controller
pink                host port and register bridge
dark grey           clocks, resets and everything else
==================  ===========================================

The receivers fill the lower corners beside their banks, the links and the
capture unit sit along the top edge next to theirs, and the host port takes
the top centre. The map engine settles in a band across the middle, above
the line window, and the row engine spreads through the rest of the die
between the line buffers and the links, which is where the core's longest
paths run.

What was tried
--------------

Three other floorplans were routed and dropped. Without any region the core
engines spread over the whole die and neither router finished
(``runs/2026-12-20-full-pnr.md``). A ``full`` mode that also boxes the half
engines and row control brought the detector and link clocks in, but the core
fell to 52.6 MHz and its route did not finish
(``runs/2026-12-20-floorplan-attempt.md``). A small intake region for the
capture FIFOs beside the ``sys`` logic stalled the legaliser and was taken out
(``runs/2026-12-21-capture-region-and-seeds.md``). ``flow/floorplan.py``
keeps the ``full`` mode for comparison (``make pnr FLOORPLAN=full``).
