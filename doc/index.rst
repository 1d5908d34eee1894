=============
Queenfish-HRE
=============

Queenfish-HRE is the halo and reduction engine of the lattice-QCD node chip.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
