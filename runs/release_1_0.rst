Release 1.0: the kit's extra DRC rules on both layouts, and the bench for release
==================================================================================

Release 1.0 is the layout of commit 39bf12c: the base revision r12 and the ECO revision eco_r12b, whose figures the
README's targets table gives. This record holds what was run on those two layouts for the release: the kit's extra DRC
rules, the gate-level bench with the tests added for the reset and symbol-region rules, and the pin centres of their
views. Later commits change the bench, the own checks and the documents, and no input of the layout.

Rebuild
-------

With an empty build folder, ``make signoff THREADS=8`` in the project's checkout at commit 39bf12c rebuilt r12 (the
post-route stage took 5,654 s on a loaded machine) and printed, for the base revision:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2466 s
   PASS  lvs          11 of 11 items passed, 2592 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS krabi_rlic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of ``runs/signoff.csv`` came out equal (setup +0.089623 ns, hold +0.011757 ns, 955,766 um2 of cells,
4,818,600 um of wire, 37.8162 mW), and every own check passed. The run was then stopped at its ECO stage, and the ECO was
built instead by ``make eco-gds`` on a copy of the rebuilt r12 and the extraction of ``signoff run
signoff/krabi_rlic.toml --only parasitics``, so that its extra DRC run could start about 30 minutes earlier. That
extraction equals the full run's in every line but the date.

.. code-block:: text

   make eco-gds THREADS=8 BASE_ODB=build/rel10/base/6_final.odb \
     BASE_PARASITICS='build/signoff/r12_parasitics/parasitics/%.spef' ECO_BUILD=build/rel10/eco
   eco: 4299 s
   signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/rel10/base -D eco_build=build/rel10/eco \
     --out build/signoff/eco_r12b_rel -j 8
   PASS  frozen       6 of 6 items passed, 362 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS krabi_rlic_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's four rounds read as in the eco_r12b record (last round: slow setup +0.042 ns, fast hold +0.014 ns, no miss),
and every figure of eco_r12b's rows of ``runs/signoff.csv`` came out equal (setup +0.018176 ns, hold +0.021252 ns,
957,493 um2 of cells, 37.8088 mW). That sign-off run is on the new bench, which its bench, coverage, mutants and
gatesim checks ran. The ECO's own checks passed, with 210 instances touched (111 added, 99 resized, 0 moved, 0.34%),
hold buffers at 0.63% of the cell area, and every own check of the base passing on the ECO database and its sign-off
extraction.

The kit's extra DRC rules
-------------------------

Each layout was checked with its own configuration and output folder, with the main and the extra rule sets. The base
configuration reads ``build/krabi_rlic/6_final.gds``, which is byte for byte r12's release GDS
(``build/rel10/base/6_final.gds``). The two runs were started side by side at the start of a session, with nothing else
of the project running beside them but the diagnostics below:

.. code-block:: text

   signoff run signoff/krabi_rlic_drc_extra.toml --only drc --out build/signoff/drc_extra_r12_s2 -j 4
   PASS  drc          3 of 3 items passed, 11803 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

   signoff run signoff/krabi_rlic_eco_drc_extra.toml -D eco_build=build/rel10/eco --only drc \
     --out build/signoff/drc_extra_eco_r12b_s2 -j 4
   PASS  drc          3 of 3 items passed, 11816 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

In each run the deck item reads "ran 862 KLayout rules", the GDS holds every shape and cell of the database, and every
part's report holds no marker (``drc_violations`` 0). Each part of the deck is a flat KLayout run on one thread. The
times below are each part's own figure from its log; the first attempt's are from the runs ``drc_extra_r12`` and
``drc_extra_eco_r12b``, which were stopped with part 4 still running.

.. list-table:: Parts of the deck (s)
   :header-rows: 1

   * - Part
     - r12
     - eco_r12b
     - r12, first attempt
     - eco_r12b, first attempt
   * - front end
     - 407
     - 411
     - 608
     - 497
   * - back end
     - 396
     - 399
     - 449
     - 447
   * - wells
     - 460
     - 470
     - 591
     - 541
   * - extra 0
     - 6,277
     - 6,350
     - 7,927
     - 7,194
   * - extra 1
     - 668
     - 672
     - 1,065
     - 771
   * - extra 2
     - 734
     - 743
     - 1,219
     - 875
   * - extra 3
     - 751
     - 781
     - 970
     - 793
   * - extra 4
     - 10,940
     - 10,968
     - not ended after 14,000
     - not ended after 10,000
   * - extra 5
     - 593
     - 575
     - 781
     - 660

Part 4 holds two latch-up rules, LU.c and LU.c1 (an abutted n-well tie, and an abutted substrate tie, may reach at most
6.00 um beyond a contact), and both found no marker on either layout. Its time comes from the layout's width. The cells
of a row abut, so that the deck's merged tie layers run the length of the row, broken only by the macros. On r12's
checked GDS the abutted substrate ties are 120 polygons, 4,840 or 6,460 um long, with up to 22,260 vertices each
(1,489,812 in all) and 372,333 edges that abut an n-type active area; the abutted n-well ties are 119 polygons of the
same lengths with 75,324 vertices. The slow step selects the n-type active areas that touch an abutted substrate tie.
It was timed with a copy of the part's deck that prints each step, on windows of r12's checked GDS of the full height
and a growing width from the west edge (a diagnostic, not a check):

.. list-table:: The slow step of part 4 against the window's width
   :header-rows: 1

   * - Width (um)
     - Step (s)
     - Whole part (s)
   * - 320
     - 16
     - 34
   * - 640
     - 50
     - 78
   * - 1,280
     - 206
     - 298
   * - 2,560
     - 879
     - 1,144
   * - 5,120
     - not ended after 5,700 (stopped)
     - not ended

The step's time grows with the square of the width or faster. The same copy on the whole of r12's checked GDS had spent
over 7,000 s in the step when it was stopped, so the step is most of part 4's 10,940 s. The first attempts shared the
machine with other jobs, and why they had not ended after 14,000 s and 10,000 s was not measured. Run r09's figure of
7,083 s for its longest part does not say which part that was, and r09's GDS was not rebuilt to time part 4 on it.

Bench
-----

The bench has twelve runs. Four tests were added from the interface and the requirements:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Added checks
   * - ``test=cancel``
     - All four symbol regions are held at once and freed by a refused cancel, a done pass, a fenced running pass and a
       fenced queued pass, then taken again. A held header is taken within 20 cycles of the releasing cancel's status
       word and not before it, a user's second packet waits while the user holds a region, and a cancel after the
       releasing one is refused with reason 2. A context write held behind a queued cancel goes on once the cancel is
       fenced.
   * - ``test=timing``
     - With ``clk_fe`` at twice ``clk_core`` for one slot, samples meet a full ingress FIFO. That slot and the next are
       not ready, and the next slot at the nominal rate is stored chip for chip.
   * - ``test=malformed``
     - A slot of 63 samples stores chips 0 to 30 and writes nothing for the odd sample.
   * - ``test=reset_release``
     - From a random start state, ``rst_core_n`` alone at its minimum length, then in mid-traffic with a lane busy
       ``rst_fe_n`` alone, ``rst_core_n`` alone and both together. From the first cycle after each release the bench
       offers a command, a symbol packet and a demodulator read, and after three of the resets a subframe start in the
       first ``clk_fe`` cycle. The read of an idle memory answers at the fourth edge with the stored word, and the
       first-cycle context and symbols give the model's residual.

The interface gives no cycle count for the reuse of a released region or for ``sym_ready``, so the bench bounds both at
20 cycles. Each added check was seen to fail on a copy of the bench or the RTL with a planted fault, and the mutant that
keeps region 3 draining now fails ``test=cancel``. The workload run is unchanged, and so are its figures (16,449 cycles
for the longest lane pass).

.. code-block:: text

   signoff run signoff/krabi_rlic.toml --only lock,design,bench,coverage,mutants
   bench: 12 runs, BENCH PASS each, 25.9 s together
   coverage: lines 100% (1,366 of 1,366), branches 99.6% (532 of 534)
   mutants: all 100% (30 of 30), control 95% (19 of 20); survivor 97

The gate-level runs of the new bench, ``--only gatesim`` on each revision:

.. code-block:: text

   signoff run signoff/krabi_rlic.toml -D flow_build=build/rel10/base --only gatesim --out build/signoff/gatesim_r12 -j 4
   PASS  gatesim      24 of 24 items passed, 2221 s
   signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/rel10/base -D eco_build=build/rel10/eco \
     --out build/signoff/eco_r12b_rel -j 8
   PASS  gatesim      24 of 24 items passed, 1294 s

Each of the twelve runs passes on the synthesised netlist and on the final netlist of each revision, from three random
starts and from all ones.

Survivor 97: ``u_arbiter.owner_lane`` never reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 97 stays listed. It is an equivalent mutant in every use that the interface allows. The core reset lasts at
least 18 ``clk_core`` cycles (the interface's minimum length), and throughout it each lane's start-valid and busy flags,
its memory requests and the arbiter's candidate are held at 0, so the register's next value is 0 and the first edge in
reset loads it. Before that edge its every reader is either one of those held signals or a register in reset, so no
port can differ. Only a reset pulse shorter than one ``clk_core`` cycle could show it, which the minimum length rules
out. ``test=reset_release`` applies every reset from a random start state and makes an access in the first cycle after
each one, and it passes with the mutant in.

Release runs
------------

On the same builds and the new bench, ``signoff run --release`` passed on both revisions, with the locked limits
compared (``lock``):

.. code-block:: text

   signoff run signoff/krabi_rlic.toml --release --out build/signoff/release_r12 -j 5
   SIGNOFF PASS krabi_rlic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/rel10/base -D eco_build=build/rel10/eco --release \
     --out build/signoff/release_eco_r12b -j 5
   SIGNOFF PASS krabi_rlic_eco: 31 passed; not applicable: rebuilt, levels, faults

Pin centres
-----------

``make views`` now reads back the pin centres of each group of the pin order (``readback/pins.txt``, written by
``scripts/pin_centres.py``). On release 1.0's views:

.. code-block:: text

   outline 6479.52 x 1561.14 um
   west   Metal3       scan_en to scan_fe_out       20 pins     661.08 to    718.20 um  pitch 2.94 to 3.36
   west   Metal3     sts_valid to sts_data[63]      67 pins     740.88 to    873.18 um  pitch 1.68 to 2.10
   west   Metal3      rst_fe_n to rst_core_n         4 pins     952.98 to    973.98 um  pitch 6.72 to 7.14
   west   Metal3     cmd_valid to cmd_data[63]      67 pins    1000.86 to   1199.10 um  pitch 2.94 to 3.36
   north  Metal2     sym_valid to sym_data[31]      35 pins    1642.08 to   1777.92 um  pitch 3.84 to 4.32
   north  Metal2  dm_req_valid to dm_rsp_data[63]   81 pins    3061.92 to   3382.08 um  pitch 3.84 to 4.32
   south  Metal2      fe_valid to fe_data[31]       35 pins    3215.52 to   3264.48 um  pitch 1.44
   signal pins 309, outside the pin order 0
   VDD 20 TopMetal2 straps, centres y = 62.74 to 1499.14 um, pitch 75.60
   VSS 21 TopMetal2 straps, centres y = 24.94 to 1536.94 um, pitch 75.60

The LEF views of the two revisions are identical, and every centre and strap equals the integration notes' table of
r08, which now names release 1.0. The pitches within a group vary by one routing track because each pin is placed on
the track nearest its even share of the span. Both revisions' views read back 15 of 15 (``make views`` with the
revision's database and sign-off extraction named). Their Liberty views give the clock pins 38.6 fF (``clk_core``) and
37.6 fF (``clk_fe``) at slow, where r08's gave 47.4 and 44.4 fF.

Not run
-------

* The density rules, which the configurations leave out.
* A clean ``make signoff`` of the commits after 39bf12c. They change no input of the layout, but the synthesis key no
  longer hashes all of ``design.json``, so a build folder of an earlier commit runs again from synthesis once.
