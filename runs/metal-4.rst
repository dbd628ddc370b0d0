metal-4: the router's markers of metal-3 cleared
================================================

Run metal-3 met setup at sign-off but left 30 router markers and two judged DRC markers beside the
reset inputs that the clears took over. This run keeps metal-3's patch and binding and changes the
wiring of the nets that lose an input, and two of the inputs taken.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - markers in metal-3
     - cause
     - change
   * - 11 minimum-area on M3 (``net2610``, ``net1027``, ``_07797_``)
     - the reset net came down from M4 through a via onto a short M3 wire; cutting back its access to
       the lost input left the via's landing alone
     - a landing that lost the wire beside it gets a patch to the layer's minimum area, laid toward the
       wire taken away, where no other net's metal stands
   * - 1 minimum-area on M2 (``spare_g13_low``), present since metal-2
     - the same at a via between M2 and M3 of the tie net, which keeps its M4 wire
     - the same patch, for every via whose landing lost its wire
   * - 9 end-of-line and spacing markers and the judged V1.S.3 marker at ``_22749_/B`` and
       ``_22763_/B``
     - the new nets find no way into those two inputs that keeps clear of the neighbouring data net's
       line end
     - those two inputs stay on their reset nets, and their bits take the clear at the register
       (22 bits on their own gates in four groups, from 25 in five)
   * - 2 end-of-line markers on ``_07631_``
     - the branch of that net started from its driver's pin beside the net's own line end
     - the branch starts from another of the net's pins

The first form of the patch, centred on the via, reached 20 nm past the landing on both sides and met
two neighbours at their corners (two M3 corner-spacing markers); laid from the landing's far edge
toward the lost wire it met none.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - spares used
     - router DRC
     - stage setup WNS, SS (ps)
     - sign-off setup, hold (ps)
     - sign-off routing, drc
     - sign-off slew at SS
   * - metal-3
     - 69
     - 25
     - -22.6
     - +35.5, +10.2
     - 30 markers; V1.S.3 and V1.M2.EN.2
     - 3 pins over, worst 0.331 ns
   * - metal-4
     - 69
     - 0
     - +11.6
     - +67.4, +10.2
     - clean
     - 9 pins over, worst 0.369 ns

The sign-off figures of metal-4 are from ``signoff run --only routing,electrical,slack,drc`` in a
folder of its own. All nine pins over the slew limit of 0.32 ns are on one net, the output of
``_21999_``, the base's INVx1 after ``hold_addr[0]``: the binding put three of its readers in groups 13,
27 and 32, and the branches add about 120 um of wire to an x1 inverter with eight readers.

Slew on the inverter's net
--------------------------

Three runs then bounded the branch wire that each existing net may gain, by its driver's drive
strength, as a cost in the binding's moves and swaps. Each was routed once and taken back, since each
lost the clean routing or the setup margin:

.. list-table::
   :header-rows: 1

   * - run
     - change from metal-4
     - stage setup WNS, SS (ps)
     - router DRC
   * - metal-5
     - at most 40 um of branches on a net with an x1 driver
     - -56.4
     - 2
   * - metal-6
     - at most 80 um (about 100 um keeps that net under 0.32 ns)
     - -14.2
     - 2 (end of line on ``net1027``)
   * - metal-7
     - metal-6, and wire is not cut back where the net's own metal stands near the new end
     - -12.5
     - 2 (the same)

The bound moves the decode's readers of the inverter's net nearer its driver, which pushes other
gates of the decode and of the reset groups into farther groups. The layout of metal-4 stands, with
the slew miss listed in signoff/pending. Tapping a weak net through a spare buffer placed beside its
driver was not tried.

Sign-off
--------

Full sign-off runs with ``--record`` then judged the layout of metal-4 at both levels, and the own checks
of the metal state ran on them:

::

  SIGNOFF OPEN icm_shard_metal (not signed off): 28 passed; open: electrical
  SIGNOFF OPEN eurydome_icm_metal (not signed off): 29 passed; open: levels
  own-checks-metal: exit 0

The partition meets setup by +67.4 ps and hold by +10.2 ps, its [frozen] table (pins, outline, base
layers, clock tree and every layer from M4 up), equivalence with the patched RTL, LVS, routing and DRC
pass, and mutants catch 93.3%. Flat timing across both levels reads +67.5 ps setup and +7.3 ps hold
at SS in func and shift, +10.2 ps hold at FF, with 421.2 ps of insertion and 57.6 ps of skew.
