R06 release run
===============

Run R06 is ``make release`` in a fresh clone with an empty build folder, placed so that sign-off finds the locked limits. It is the first whole run with the outline frozen in flow/floorplan.tcl, the planted faults configured, and the figures compared with runs/signoff.csv instead of re-recorded. The clone was taken at commit e760cf9 and ran ``make views`` from it. It was moved forward twice, to f794db3 while the clock tree was built and to d8f01ad after the first views stage. Both commits change only the views stage, the own checks and the documents, so every stage before the views ran on the same inputs as at e760cf9.

Frozen outline
--------------

The floorplan stage now sets the die and the notch from the frozen figures and prints the L utilization that the netlist gives there:

.. code-block:: text

   FLOORPLAN frozen outline W 273.024 um, H 181.980 um, die 49684.9 um2
   FLOORPLAN frozen notch from x 163.728 um and y 99.900 um; L area 40713.9 um2
   FLOORPLAN cells 10285.0 um2 (13744 flip-flops at scan area), macros 11235.8 um2
   FLOORPLAN L utilization at the frozen outline 52.86%

The frozen figures are those that the derivation gave in R04 and R05, so every stage came out as in R05:

.. code-block:: text

   3_place        setup WNS     21.0 ps  TNS        0.0 ps  hold WNS     2.1 ps  cells 71179  cell area 10528 um2
   4_cts          setup WNS     11.2 ps  TNS        0.0 ps  hold WNS     9.8 ps  cells 77846  cell area 11398 um2
   5_1_grt        setup WNS      5.4 ps  TNS        0.0 ps  hold WNS    10.0 ps  cells 79036  cell area 11530 um2
   5_route        setup WNS    -32.6 ps  TNS     -103.6 ps  hold WNS     1.6 ps  cells 79036  cell area 11530 um2
   5_eco          setup WNS      8.5 ps  TNS        0.0 ps  hold WNS     1.6 ps  cells 79036  cell area 11530 um2
   6_final        setup WNS      8.5 ps  TNS        0.0 ps  hold WNS     1.6 ps  cells 79036  cell area 11530 um2

Detailed routing went through the same marker counts as in R05 (22,048 after the first pass, 2,341 after the next, 0 in the eighth) in 2 hours 35 minutes at 12 threads (27.4 CPU hours, peak 33.5 GB). The threshold-swap repair again swapped 49 cells. The flow from synthesis to the final database took 3 hours 37 minutes. The floorplan picture redrawn from this database by ``make picture``, and the routed picture drawn by flow/routed_picture.py, are identical byte for byte to doc/floorplan.png and runs/r05_layout.png, so neither was committed again.

Views
-----

The first views stage failed in its ``shift`` session:

.. code-block:: text

   Error: views.tcl, 30 invoked "return" outside of a proc.

OpenROAD runs the script at the top level, where ``return`` is refused. The session now ends with ``exit 0``, and the second ``make release`` in the same clone rebuilt only the views (456 s) and went on to sign-off. The manifest of the release:

.. code-block:: text

   141260024 8cfe9e37c5c399dd689ac6ea9b4f8e5ba80fdc39a09266ae0d661d6469d2ce2e rosefish_cre.gds
   72292 6b8ecff8ed9652e3c88299e7336f2a52280da196c31a654fc52102cb6852618b rosefish_cre.lef
   358436 01d6702526a46f0ae42402d1fd1f17e8fcaae273395989268c2e56d7cf7cf96e rosefish_cre_SS.lib
   358006 131bd4fcc070f5f7d3d1c19c4d9ecdec307cc9fe936c1cbd796ff238117758f7 rosefish_cre_TT.lib
   357590 09c38b47961d6abd2cc3f54cf0c416f4f0ac6749729d23d9add52663636b2f22 rosefish_cre_FF.lib
   10577300 eff154e01e46fc889bdfd82c2c603cb33a91cd8cc27fd71b500098ac51c2f812 rosefish_cre.v
   146105560 62f782cfe7062377603bde9ffbcf913fbc057b5ca49807da1d1048f236260586 rosefish_cre.spef
   186977 2897e7d33f8dea895859d21f72e45cfbe1916c557f61e7bcb17baf9b9f5a58b1 rosefish_cre_func.sdc
   176673 92829285c03b03c9d09fbe1e92ce150bcc18b1947866fc95540c53b617d5d7bc rosefish_cre_shift.sdc
   642691 a92a94ec5506b1149b1ccd667d84588f0839ec65397b4990f62cab6f17fb97f8 scan_chains.txt
   1668 19735aa824ef9b58cc1239ddec7824cf6660c31b788176f6e47676ef9dbcfbfe pins.txt
   1400 f6366617e98cbc12e5e0fd264eee81fbfe202e87c7035f52e2afa4277b010f0a boundary_SS.txt
   1389 bfbff76d7570cc557f6ac00210d51c18fea2c75ba326f01fba8c0c721559a97a boundary_TT.txt
   1422 27f357f5869a5d9893cc5b98491fe6bd1318197172ac36d3d33db1052e213216 boundary_FF.txt

Sign-off
--------

``make release`` ran ``signoff run signoff/rosefish_cre.toml -j 8 --release`` whole, both modes at SS, TT and FF, and then the own scripts. Sign-off took 44 minutes and the own scripts 10 more, and make reported no error:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1803 s
   PASS  drc          3 of 3 items passed, 2252 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 386 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rosefish_cre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The checks that R05 could not judge are judged now. ``lock`` found the locked limits. ``goals`` read the die at 49,685 um^2 against 49,650 to 49,700. ``record`` compared the 17 figures of runs/signoff.csv and found every one within its tolerance, so the file was not rewritten. ``faults`` applied each planted fault and saw it caught:

.. code-block:: text

   r1_ring_reset_copies             caught by bench:run/test=ring_reset
   r2_peer_flags_dropped            caught by bench:run/test=peer
   r3a_top_lane_overflow_range      caught by bench:run/test=specials
   r3b_top_field_52_bits            caught by bench:run/test=specials
   s1_command_writes_not_forwarded  caught by bench:run/test=workload
   s3_commit_during_transfer_lost   caught by bench:run/test=core_reset
   s3_commit_during_release_lost    caught by bench:run/test=ring
   reset_egress_valid               the command exited with 2 and printed 'RESET XCHECK FAIL unknown control outputs'
   scan_chain_link                  the command exited with 2 and printed 'scan shift: 8 passed, 1 failed'

``frozen`` and ``levels`` do not apply to one flat block, the kit has no antenna rules, and no view is committed for ``rebuilt`` to compare.

``make signoff``, the run without ``--release``, was also run in a second clone at d8f01ad with a copy of this build folder. Every stage was up to date except the GDS and the views, whose commands name the clone's folder. Their manifest matched this one except for the GDS, which has the same size and differs in 930 bytes. A GDS records the time of writing in every structure, and no geometric comparison of the two was made. It ended ``SIGNOFF PASS rosefish_cre: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with ``faults`` at 8 of 8 because the scan-link fault runs only with ``--release``, and its own scripts passed as well.

Own checks
----------

Every own script passed on the final database, netlist and views:

.. code-block:: text

   withdrawn macro: 429 files scanned, 0 contain it
   PASS l_utilization: 52.86% of the L in build/rosefish_cre/2_floorplan.odb
   PASS slvt_share: 18767 of 79036 instances (23.7%, at most 35%) in build/rosefish_cre/6_final.odb
   PASS utilization: 55.92% of the L (53% at the floorplan, at most 75% as placed)
   PASS scan_chains: lengths 0 1660 1 1659 2 1660 3 1659 4 1660 5 1659 6 1660 7 1659 8 468;
   scan shift: 9 passed, 0 failed
   PASS lef_notch: a 109.296 x 82.080 um dummy fits the notch of build/rosefish_cre/views/rosefish_cre.lef
   PASS func_setup: worst setup slack 8.5 ps from the views, 8.5 ps in the views stage's report
   PASS shift_sdc: read on the final netlist, worst setup slack 702.2 ps
   views: PASS
   PASS views fault lef_pin: FAIL lef_pins: 429 pins, supplies included
   PASS views fault sdc_budget: FAIL func_setup: worst setup slack -494.0 ps from the views, 8.5 ps in the views stage's report
   RESET XCHECK PASS 1325 core and 118 ring samples judged, 48 egress beats in 3 drains

The view check is new in this run. It reads the abstract with OVERLAP defined, the three timing models, and the netlist with the SPEF and both SDC files, as the NIC top would. It fails, as it should, on an abstract with one pin removed and on constraints with a changed input budget. The notch check again failed, as it should, on the bounding-box abstract.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Whole run
     - R05
     - R06
   * - Command
     - ``make signoff`` (re-recording)
     - ``make release``
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
   * - Not judged
     - lock (first run), faults, record, frozen, antenna, rebuilt, levels
     - frozen, antenna, rebuilt, levels
   * - Outline
     - derived from the netlist
     - frozen, 273.024 by 181.98 um
   * - Die area (goal 49,650 to 49,700 um^2)
     - 49,684.9 um^2, no goal
     - 49,684.9 um^2, passed
   * - Planted faults
     - none configured
     - 9 of 9 caught
   * - Setup slack (func, SS)
     - +8.5 ps
     - +8.5 ps
   * - Hold slack (func, FF)
     - +1.6 ps
     - +1.6 ps
   * - Worst slew at SS (limit 320 ps)
     - 303.4 ps
     - 303.4 ps
   * - Port skew (clk, SS; limit 45.45 ps)
     - 29.3 ps
     - 29.3 ps
   * - Clock slew at TT (limit 60 ps)
     - 52.7 ps
     - 52.7 ps
   * - IR drop VDD and VSS (estimate; limit 2%)
     - 1.53%, 1.69%
     - 1.53%, 1.69%
   * - Power on ``workload`` at SS (estimate)
     - 72.57 mW
     - 72.57 mW
   * - Routed wire
     - 711 mm
     - 711 mm
   * - Own scripts
     - 7 passed
     - 8 passed, the view check added

What failed or went unchecked
-----------------------------

- The first views stage failed, as above, and was fixed before sign-off.
- ``shift`` mode times only 2,691 of the 13,744 scan stages, because the case analysis on the ``scan_en`` port stops the clock gates in OpenSTA. The ``func`` mode times every scan input (worst scan hold +3.9 ps at FF, by a probe with the ``func`` SDC), and the fix to constraints/shift.sdc waits for the next release.
- The written SDC files were made in sessions with SS alone, so at TT and FF their reference register lies up to 7.1 ps off the mean arrival.
- The DRC deck ran on the 107 windows of 532 that sign-off samples, so the other windows are unchecked.
- SRAM timing, power and IR rest on the typical-only model and the assumed 3 mW per SRAM, so those figures are estimates.
- The GDS holds the SRAMs as empty cells, and DRC and LVS took them as black boxes.
- No timing run of the NIC top with the views was made.
