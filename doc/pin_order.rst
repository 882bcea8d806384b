.. ------------------------------------------------------------------
.. pin_order.rst    pin order of the tsync macro
.. ------------------------------------------------------------------

======================
choshi-TSYNC Pin Order
======================

1 Pin order
===========

The macro has 141 signal pins. The 68 pins of the west edge and the 68 pins
of the east edge pair up at identical offsets on Metal3, so that the east edge
of one copy abuts the west edge of the next: ``tag_in_*`` faces
``tag_out_*``, ``ring_in_*`` faces ``ring_out_*`` and ``scan_in[i]`` faces
``scan_out[i]``. The five clock, reset and scan-enable pins are on Metal4 on
the north edge, above the channel of the north row of SRAMs. The supply pins
are the TopMetal1 straps of the power grid (Specification, section 12.5).

Table 1 gives the extent of each group. Offsets on the west and east edges
count upwards from the south edge of the die, and offsets on the north edge
count eastwards from the west edge of the die. Every offset is the centre of
the pin shape.

.. list-table:: Table 1. Pin groups
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Offsets (um)
     - Pitch (um)
   * - West
     - scan_in[3:0], ring_in_valid, ring_in_data[7:0], tag_in_valid,
       tag_in_source[5:0], tag_in_time[47:0]
     - Metal3
     - 200.34 to 369.18
     - 2.52
   * - East
     - scan_out[3:0], ring_out_valid, ring_out_data[7:0], tag_out_valid,
       tag_out_source[5:0], tag_out_time[47:0]
     - Metal3
     - 200.34 to 369.18
     - 2.52
   * - North
     - scan_en, rst_core_n, clk_core, clk_ring, rst_ring_n
     - Metal4
     - 737.76 to 749.28
     - 2.88

The file ``views/pin_order.csv`` lists every pin with its edge, offset, layer
and direction. It is written by ``make pin-order`` from the floorplan
database, so it follows the floorplan script, and it is committed with that
generator. The outline is 1,676.64 um by 1,122.66 um.
