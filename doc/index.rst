Omolon-L1I
==========

Omolon-L1I is the 32 KB, four-way coherent L1 instruction cache of one core, on ASAP7 at 850 MHz, with a 1 GHz
grade in release 2.1.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   models
   design_review
   release_notes
   release_notes_1_1
   release_notes_2_0
   release_notes_2_1
