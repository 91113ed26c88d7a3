Baskunchak-LBM specification
============================

The collision subsystem performs the streaming and collision steps of a D3Q19
multiple-relaxation-time lattice Boltzmann method on a resident sub-block of
8 x 16 x 16 sites. It has two levels. The tile (``lbm_tile``) is a hard macro
that collides one site per cycle. The top (``lbm_top``) holds ``N_TILES``
tiles, 38 SRAM macros, the feeders that move distributions between them, the
two stream ports and the APB register file. The core clock is 680 ps
(1.47 GHz) at the SS corner of ASAP7.

Ports and registers are specified in the interface document. This document
gives the arithmetic, the pipelines, the clocking, the resets and the
floorplans.

.. include:: arithmetic.rst
