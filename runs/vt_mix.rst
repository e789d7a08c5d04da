Vt mix of the final layout
==========================

``make vt-mix`` counts the logic instances of the final routed database
(``build/flow/final/lka.def``, after the ECO stage and fill) by threshold.
Fill, tap and decap cells and the macros are left out. This excerpt is from
the ``make signoff`` run in a fresh clone of commit ``3236673``
(``signoff_3.rst``):

.. code-block:: text

   vt_mix: reading build/flow/final/lka.def
   flavour   instances    share
   SLVT           9735    9.34%
   LVT           12394   11.89%
   RVT           82128   78.77%
   total        104257   (fill, tap, decap and macros left out: 429209)
   vt_mix: PASS

The specification allows at most 32% SLVT and asks for at least 30% RVT. The
ECO stage leaves the threshold of the 1,502 clock-tree cells and clock gates
as the tree builder chose it (SLVT buffers). Before the ECO stage the same layout had 12.9% SLVT and 66.9% RVT
(``eco_1.rst``), and the layout of the RTL freeze 11.9% and 68.3%.
