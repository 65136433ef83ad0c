holt-seg specification
======================

holt-seg is the ingress segmenter image of the line card's fabric interface.
It takes frames from eight RGMII ports, maps them to 128 contexts, packs them
into 64-byte cells, buffers them and sends them over a 9.6 Gb/s LVDS link
under per-destination flow control, on an LFE5U-85F-8 in CABGA756.

.. toctree::
   :maxdepth: 1
   :caption: Interfaces

   formats
   units
   interface

.. toctree::
   :maxdepth: 1
   :caption: Bring-up

   bringup

.. toctree::
   :maxdepth: 1
   :caption: Design

   rates
   clocks
   pins
   floorplan

.. toctree::
   :maxdepth: 1
   :caption: Units

   ingress
   packer
   buffer
   link

.. toctree::
   :maxdepth: 1
   :caption: Verification

   verification
   testbench
   models
   design_review
