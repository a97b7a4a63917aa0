Repeatability between builds
============================

Two clean builds of release 1.1's design files (73db046) gave the top
different figures, while the lane and the gather matched to the last digit:

.. list-table::
   :header-rows: 1

   * - Build
     - Hold at FF (scan hop ``read_pointer`` into ``write_pointer``'s SI)
     - Setup at SS
   * - Sign-off build (``signoff_73db046.rst``)
     - +1.7 ps
     - +54.6 ps
   * - Another clean build of bb7523d
     - +3.0 ps
     - +53.7 ps
   * - Development build of 73db046
     - +3.0 ps
     -

Finding the first stage that differs
------------------------------------

The stage databases of the sign-off build, the development build and a
third run of the top alone on the sign-off build's partition views (seven
threads each, ``NUM_CORES=7``) were compared by checksum and, where they
differed, by a DEF written from each and by the global-route guides of every
net:

.. list-table::
   :header-rows: 1

   * - Stage result
     - Sign-off build
     - Development build
     - Third run
   * - 1_synth.odb to 4_cts.odb
     - equal
     - equal
     - equal
   * - 5_1_grt.odb, placement and netlist (DEF)
     - equal
     - equal
     - equal
   * - 5_1_grt.odb, guides
     - 3 nets differ
     - reference
     - equal to the development build
   * - 5_route.odb, 6_final.def
     - differ
     - reference
     - equal to the development build

The synthesized netlists differ only in source paths inside attributes. The
first difference is in global routing (``5_1_grt``): the sign-off build's
guides differ on three nets (``_03521_``, ``_06163_`` and a clock net of
the query unit's buffer), while its repair logs match the others line for
line. The detailed route then follows those guides, and the scan hop's hold
with it. The three 5_1_grt databases also differ from each other in their
checksums even where the guides agree.

Two global routes of the sign-off build's 4_cts.odb on one thread
(``NUM_CORES=1``) gave bit-identical 5_1_grt databases, with the same guides
as the development build, in 605 and 608 s against 224 to 235 s on seven
threads.

Fix
---

- The top's global routing runs on one thread
  (``flow/cwl_top/global_route_pre.tcl``), so that the stage repeats. The
  detailed route keeps seven threads, and two of them from equal guides
  gave equal results above.
- The top's hold margin in the flow rises from 8 to 10 ps, which covers the
  1.3 ps spread measured on the scan hop.

Two top builds of one commit
----------------------------

The sign-off build of b382b4c (``signoff_b382b4c.rst``) built the top at 7
threads (``NUM_CORES=7``) from an empty folder. A second top build ran beside
it from another empty folder, on the same partition views, with the same
command and thread count (``make final-cwl_top BUILD=... CWL_TOP_ABSTRACTS=...
CWL_TOP_NEEDS= NUM_CORES=7``, at low priority). Every stage's database
came out equal by checksum:

.. list-table::
   :header-rows: 1

   * - Result
     - Sign-off build
     - Second build
   * - 1_synth.odb, 2_floorplan.odb, 3_place.odb, 4_cts.odb
     - equal
     - equal
   * - 5_1_grt.odb, 5_2_route.odb, 5_route.odb
     - equal
     - equal
   * - 6_final.odb, 6_final.v, 6_final.def
     - equal
     - equal
   * - 6_final.spef
     - differs in the ``*DATE`` line only
     -
   * - 6_final.gds
     - equal as layouts (KLayout's layout comparison); the files differ in
       their time stamps
     -

So the top repeats from end to end at a fixed thread count. The second
build was not judged, since its databases equal the judged ones. The
gather's tree stage also gave an equal database twice from one placement
(the 53cc4fe build and a development run, ``signoff_53cc4fe.rst``); no
second full partition build was compared there.

Two full builds of the partitions
---------------------------------

The sign-off builds of 2e40526 (``signoff_2e40526.rst``) and of 523fe21
(``signoff_523fe21.rst``) each ran ``make -j2 NUM_CORES=7 signoff`` in a
fresh clone with an empty build folder, on the same machine. The two
commits differ only in records, documents and the top's sign-off
configuration, so every input of the partitions' flows is the same. Their
stage results, compared by checksum (``cmp``) and the GDS by KLayout's
``strmcmp``:

.. list-table::
   :header-rows: 1

   * - Result
     - ``cwl_lane``
     - ``cwl_gather``
   * - 1_synth.odb to 4_cts.odb, every stage in between
     - equal
     - equal
   * - 1_2_yosys.v
     - equal once the clone's path in the source attributes is removed
     - the same
   * - 5_1_grt.odb
     - differs (14,560,659 and 14,560,579 bytes)
     - differs (47,022,380 and 47,022,444 bytes)
   * - 5_2_route.odb, 5_route.odb, 6_1_fill.odb, 6_final.odb, 6_final.v
     - equal
     - equal
   * - 6_final.spef, 5_4_eco.spef
     - differ in the ``*DATE`` line only
     - the same
   * - 6_final.gds
     - equal as layouts (``strmcmp`` exit 0); the files differ in their
       time stamps
     - the same

The top's stage databases, from 1_synth.odb to 6_final.odb, 6_final.v and
6_final.def, are equal by checksum, its SPEF differs in the ``*DATE`` line
only, and its GDS is equal as a layout (``strmcmp`` exit 0).
``strmcmp`` of the lane's GDS against the gather's, as a bad input,
printed ``ERROR: Layouts differ`` and exited with 1. The partitions' global
routes run on seven threads and their databases differ by checksum, as the
top's did before its global route went to one thread; here the detailed
routes came out equal all the same, so the two builds give the same
partitions, but one pair does not show that their global route repeats
every time.
