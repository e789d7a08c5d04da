Clock-net spacing of the metal-only change
==========================================

In the routed base of release 1.2, 127 of the 1,339 clock nets carry the
non-default rule ``CTS_NDR_0``. The rule keeps the default wire width and
doubles the spacing, to 0.036 um on M1 to M3 and 0.048 um on M4. The flow's
scripts do not set it. The tree builder adds it by default to the upper
levels of each tree and to the nets into the clock gates. The other 1,212
clock nets, the nets at the registers among them, carry none.

The router of the release 1.3 change sees every base net as fixed metal
without its rule, because the scratch layout writes the base wiring as special
wiring. It keeps new wire at the layer's own spacing from a clock net, which is
half of what the rule asks, and no check measured that distance until now.

The check
---------

``make metal-eco-check`` (``scripts/check_metal_eco.py``) now also measures
the clock spacing. It reads the rules from the base DEF's ``NONDEFAULTRULES``
section, and the LEF default where a rule leaves a layer's spacing out. The
wiring elements of the changed nets that the base lacks are drawn as
rectangles from their DEF paths, patches and vias. Every net that has a rule in
the base is drawn in the same way, at the rule's width. Each new shape is then
measured, edge to edge, against every shape of a ruled net on the same layer.
A stretch written as ``TAPER`` is drawn and spaced to the layer's default, as
the DEF defines it. A pair nearer than the rule fails with both net names, the
layer, the new shape's corners in um and the distance against the rule. The
check also fails if the base has no ``NONDEFAULTRULES`` section, no net with a
rule, or a rule, via or routing statement that it cannot read. It fails too if
a changed net carries a rule itself, because its spacing to ordinary nets is
not measured.

As a test of the drawing, every other net of the base was measured against the
127 ruled nets with a one-off script that calls the same functions. All 3.2
million shapes kept the rule. With the rule raised by 1 nm, 3 pairs came out
exactly at it (two on M5 at 0.048 um, one on M3 at 0.036 um), so the drawn
shapes meet the router's own at the rule.

Run on release 1.3
------------------

A fresh clone of ``e341460``, with build/ a link to an empty folder, ran
``make layout`` (12 minutes) and then ``make eco-layout`` (1 minute) at 4
threads. Both passed. The DEFs have the same SHA-256 as in the release run:

==========================================  ======================
file                                        SHA-256 (first 12)
==========================================  ======================
``build/flow/final/lka.def`` (base)         ``3b5ec6cfb110``
``build/eco/flow/final/lka.def`` (1.3)      ``ed15dfb8e9aa``
==========================================  ======================

The check of this commit then ran on those two files with the revision's
``changed_nets.txt``:

.. code-block:: text

   metal_eco check: clock spacing: M3: 432 new shapes against 467 drawn to their rule (CTS_NDR_0 0.036 um)
     and 575 tapered to the default, nearest to a rule shape: net _023589_ at (158.580 56.403),
     0.378 um from net clknet_0_hclk
   metal_eco check: clock spacing: M4: 262 new shapes against 534 drawn to their rule (CTS_NDR_0 0.048 um)
     and 125 tapered to the default, nearest to a rule shape: net _023588_ at (175.389 69.648),
     0.120 um from net clknet_5_15_0_clk
   metal_eco check: clock spacing: 1149 new shapes of 40 changed nets against 4388 shapes of 127 nets
     with a non-default rule, 0 too near

No new shape of release 1.3 is within the rule of a ruled net. None is within
the default spacing of a tapered stretch either. In the table, ruled shapes
are the shapes of the 127 nets drawn to the rule, and tapered shapes are those
of the same nets drawn to the default.

=====  ==========  ============  ========  ==================================  ========
layer  new shapes  ruled shapes  tapered   nearest new shape to a ruled shape  too near
=====  ==========  ============  ========  ==================================  ========
M1     103         0             316       none within 2 um                    0
M2     352         208           921       none within 2 um                    0
M3     432         467           575       0.378 um (rule 0.036 um)            0
M4     262         534           125       0.120 um (rule 0.048 um)            0
=====  ==========  ============  ========  ==================================  ========

The check took about 15 seconds. Before and after the clock spacing was
added, on the same two files:

===================================  ================================  ========================================
item                                 before                            after
===================================  ================================  ========================================
clock spacing measured               no                                1,149 new shapes against 4,388 shapes
``make metal-eco-check``             PASS                              PASS, 0 too near
``make metal-eco-check-catches``     names the moved cell and the      also names the M4 wire 0.024 um from
                                     rewired net                       the clock net
===================================  ================================  ========================================

The bad case
------------

``tests/metal_eco_bad.py`` now also finds the first straight M3 or M4 wire of a
ruled net and gives the first changed net a wire of the same length one track
beside it. That wire keeps the layer's own spacing but only half of the
rule's. ``make metal-eco-check-catches`` expects the moved cell, the rewired
net and this wire by name. On the 1.3 revision:

.. code-block:: text

   metal_eco_bad: net _023576_ has a M4 wire 48 units from the middle of net _025882_'s, which rule
     CTS_NDR_0 draws 24 wide and spaces 48
   FAIL: cell _103262_ differs: INVx1_ASAP7_75t_R + PLACED ( 162000 54270 ) FS ; against
     INVx1_ASAP7_75t_R + PLACED ( 162054 54270 ) FS ;
   FAIL: net _000001_ changed but is not on the change list
   FAIL: clock spacing: net _023576_ M4 (34.197 57.360) (37.608 57.384) is 0.024 um from net _025882_,
     under the 0.048 um of rule CTS_NDR_0
   PASS: the metal ECO check refuses a moved cell, a rewired net and a wire beside a clock net

The check was also run by hand on three broken inputs made from the same
files. It failed on each:

.. code-block:: text

   metal_eco check: FAIL: the base has no NONDEFAULTRULES section, so the spacing of the clock nets'
     rules can't be checked
   metal_eco check: FAIL: unparsed layer of rule CTS_NDR_0: M3 WIDTH 18 SPACE 36
   metal_eco check: FAIL: unparsed routing of net _025878_ at STYLE: M4 STYLE 1 ( 162153 148956 )
     ( 162333 148956 )

These three cases are not part of any make target.

What is not checked
-------------------

- Only the DEF's wiring is measured. The pin shapes inside the clock cells
  and the registers are not.
- Of the 3,146 shapes of ruled nets on M1 to M4, 1,937 are tapered and are
  held only to the layer's default spacing. The base router's log reports 8
  places where it could not keep the rule and wrote the wire as tapered.
- Only the rule's spacing is measured, with distance taken edge to edge
  (corner to corner where the shapes do not face each other). End-of-line,
  corner and via rules are left to the router's check.
- The 1,212 clock nets without the rule are not measured. The same one-off
  script, with every clock net held to ``CTS_NDR_0``, found 43 places where
  new wire of release 1.3 runs near 12 of them (11 leaf nets and
  ``clknet_1_0__f_hclk``). At 41 of them the new wire is one track away
  (0.018 um on M3, 0.024 um on M4). These places keep every rule that the
  layout sets, but the coupling at those leaves is not held to the rule.
