D1: two builds of one commit, stage by stage
============================================

Release 1.0's figures stand on one database (R6), and R4, R5 and R6 had placed one synthesized netlist, with equal
input hashes, three different ways. D1 looked for the first stage whose output differs between two builds of one
commit in two folders, found the command behind it, and fixed it there. Each build was a fresh clone with an empty
build folder, ``make final`` at the pinned eight threads, in two folders of different path lengths (``a`` and
``second`` under one parent, named here only by those two words). Stage outputs were compared by their digests
(``flow/digest.py``: the DEF that OpenROAD writes of each database, the netlists and the GDS as they are).

First pair: commit b394ec8 (release 1.0's flow)
-----------------------------------------------

=============  ====================  ====================
Stage          a                     second
=============  ====================  ====================
synthesis      ``6f7e6d558bfd37bc``  ``6f7e6d558bfd37bc``
floorplan      ``1b1efd8caf2f6d7b``  ``9aedbeeb40fdcedd``
=============  ====================  ====================

The floorplans differ in the east pins, the first of them at line 72,108 of the DEF::

    <         + FIXED ( 179724 93008 ) N ;
    ---
    >         + FIXED ( 179724 92496 ) N ;

``flow/floorplan.tcl`` sorted the result of ``get_ports`` with ``lsort -dictionary`` before taking the names. The
elements of that list are the timer's object handles, whose text holds a memory address, so the pins of each group
(``cpl0_data[*]``, for example) came out in another order in every run, and every later stage differed. The
script now sorts the names (commit 83d7c12). The same commit writes the GDS without timestamps, since the stream's
header would otherwise carry the time of the run.

Second pair: commit 83d7c12
---------------------------

Synthesis, floorplan and power grid were equal. The placement logs agreed line for line up to one::

    a:       [INFO DPL-0020] Mirrored 27104 instances
    second:  [INFO DPL-0020] Mirrored 27103 instances

with equal HPWL before the step (273,044.8 um). ``optimize_mirroring`` collects the nets in a hash table keyed by
their address and sorts them by HPWL, so nets of equal HPWL keep the table's order, which follows the addresses
of that run, and the cells are tried, and mirrored, in another order. A third placement from ``a``'s power-grid
database mirrored 27,103 cells again and gave yet another digest (``2721dccde24c6e03`` against ``a``'s
``35682800e5ce0911``). Global placement and every repair before the step were equal at eight threads.

The flow now mirrors by the same rule in its own loop (``flow/place.tcl``, section "Mirroring"): nets by HPWL,
longest first and by name at a tie, and on each the movable cells with a pin on the edge of its box, each mirrored
about its vertical axis where the HPWL of its nets does not grow, nets of over 100 pins left out. It takes 10 to
14 s at 70,000 cells and gives the tool's figure: 27,105 of 68,426 candidates mirrored, HPWL 273,090.0 to
267,710.0 um (−2.0%) in a trial placement with the spare cells. Two runs of it on one database wrote equal DEFs.

To see whether any later stage still differs, ``a``'s placed database was copied into ``second``'s build and both
went on to GDS. Every stage was then equal:

=============  ====================  ===============
Stage          digest                a and second
=============  ====================  ===============
place          ``35682800e5ce0911``  equal (copied)
scan           ``b6f55cb767d9d0ed``  equal
cts_tree       ``b51ef6154781cf07``  equal
cts            ``11ba715a5468336c``  equal
groute         ``fa99ed7f2fc09483``  equal
route          ``23a31e56d96d201c``  equal
eco            ``c573b32c2b22f08e``  equal
final          ``315a5ddc6437d273``  equal
final_netlist  ``d204d9e43d523f95``  equal
gds            ``e78b75366b98156d``  equal
=============  ====================  ===============

So the clock tree, the global and detailed routers at eight threads, the extraction and the ECO stage repeat
exactly on equal inputs, and the two causes above were the only ones in the base's stages. Digests are 16 of 64
hex digits here; ``make digests`` writes them whole.

Synthesis
---------

Both pairs had equal synthesized netlists, but a later synthesis of the same RTL and scripts did not
(``51d25b6328ddd39c`` against D1's ``6f7e6d558bfd37bc``). Three more syntheses of one commit in three folders of
equal path length gave one of each kind and a third like D1's, with logs equal line for line but for the folders'
names and times. The netlists differ in two lines of the kept compare module, the same alias written in the other
order::

    376482d376481
    <   assign \carry12[0]  = \carry01[0] ;
    376483a376483
    >   assign \carry12[0]  = \carry01[0] ;

(R4's record saw two assign lines of the compare's carry nets move between two clones and took their folders for
the likely cause, which D1 does not bear out.)
Yosys's log gives no step at which the runs part, so the cause is inside one of its passes. ``flow/synth.tcl`` now
sorts each module's assigns after ``write_verilog``, since their order carries no meaning, and both netlists
above give the same text when sorted. Four syntheses in four folders then wrote equal netlists
(``e51b322410ece5a1``).

Placement with the fixes, and one setting changed
-------------------------------------------------

With the own mirroring and the spare cells (commit b4978ac with the ring search of the next commit), the trial S1's
power-grid database was placed twice, in two folders at four threads. The two placements were equal. The same
placement with ``place_density`` changed from 0.62 to 0.63, and nothing else, failed the comparison at placement,
as it must::

    synth            equal  51d25b6328ddd39c  51d25b6328ddd39c
    floorplan        equal  4ba54eb2fe96a989  4ba54eb2fe96a989
    pdn              equal  e768dc4cf4eab8c3  e768dc4cf4eab8c3
    place            DIFFER  c33034179e2a5819  5f86abc3ff1162f2
    FAIL digests: 1 of 4 stages differ, the first at place

What was not run
----------------

Two clean builds of one commit end to end (both revisions, with the fixes and the spare cells) and the comparison
failing on a build with one setting changed belong to the next release run and are not part of D1. The hysteresis
revision's stages were not compared in D1.
