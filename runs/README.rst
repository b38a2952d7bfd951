Runs
====

Each run that decided something has a record beside this table. WNS and TNS
are setup at the slow corner, hold is the worst hold slack over the corners,
and area is the standard-cell area as the run counts it. Figures from a
synthesis or placement stage come from the flow's own timing, later ones from
the sign-off run named.

====================================== =============== ========= ========= ======== ============== ============================= ================
Run                                    Stage reached   WNS (ns)  TNS (ns)  Hold     Overflow edges DRC markers                   Area (um2)
====================================== =============== ========= ========= ======== ============== ============================= ================
r01, first synthesis, 24 columns       synthesis       -1.60     --        --       --             --                            1,006,000
r01, first synthesis, 16 columns       synthesis       -1.67     --        --       --             --                            962,266
r02, first placement, 24 columns       scan stitched   -0.038    -0.038    --       51             --                            3,034,025 (design)
CI run on the RTL freeze (ef43d29)     scan stitched   -0.048    --        --       --             --                            --
r03, first full pass (full, 08:26)     sign-off        -0.098    -0.098    +0.032   56             6,446 M2.b, 1,677 NW.b1       1,341,273
r04, rebuilt pass (full2, 09:37)       sign-off        +0.466    0         +0.067   44             0                             1,356,926
r05, recorded pass (full4, 11:14)      SIGNOFF PASS    +0.245    0         +0.075   44             0                             1,357,153
r06, clean clone (make signoff)        SIGNOFF PASS    +0.349    0         +0.073   46             0                             1,356,416
r09, release 1.0 (make signoff)        SIGNOFF PASS    +0.349    0         +0.073   46             0                             1,356,416
r10, header ECO, ECO level (record)    sign-off        +0.349    0         +0.073   --             2 (M2Fil.c, M4Fil.c)          1,356,416
r11, release 1.1, 1.0 level            SIGNOFF PASS    +0.349    0         +0.073   46             0                             1,356,416
r11, release 1.1, ECO level            SIGNOFF PASS    +0.349    0         +0.073   --             0                             1,356,416
r12, 2.0 sources, run H (record)       SIGNOFF PASS    +0.364    0         +0.067   136            0                             1,371,062
r13, release 2.0 (make signoff)        SIGNOFF PASS    +0.364    0         +0.067   136            0                             1,371,062
r14, compact, three columns, region    scan stitched   -3.448    -170.926  --       10,079         --                            2,996,969 (design)
r14, compact, three columns            scan stitched   +0.769    0         --       342            --                            2,976,410 (design)
r14, compact, two columns 5.12 um      route (failed)  +0.300    0         --       7, 2,299       --                            2,977,702 (design)
r14, compact, first pass               sign-off        +0.606    0         +0.106   1, 13          0                             1,373,644
r14, compact, recorded pass            SIGNOFF PASS    +0.668    0         +0.103   1, 24          0                             1,383,266
r15, release 2.1, trigger_summary      SIGNOFF PASS    +0.364    0         +0.067   136            0                             1,371,062
r15, release 2.1, compact              SIGNOFF PASS    +0.668    0         +0.103   1, 24          0                             1,383,266
r16, first netlist, trigger_summary    scan stitched   --        --        --       341            --                            --
r16, first netlist, compact            scan stitched   +0.586    0         --       1,023          --                            --
r16, 3.0, trigger_summary              SIGNOFF PASS    +0.619    0         +0.074   52, 38         0                             1,455,664
r16, 3.0, compact                      SIGNOFF PASS    +0.532    0         +0.085   0, 3           0                             1,477,221
r17, mended receiver, trigger_summary  route (failed)  --        --        --       352, 314       --                            --
r17, release 3.0, trigger_summary      SIGNOFF PASS    +0.508    0         +0.043   59, 0          0                             1,456,050
r17, release 3.0, compact              SIGNOFF PASS    +0.700    0         +0.062   3, 0           0                             1,459,940
r18, release 3.1, trigger_summary      SIGNOFF PASS    +0.508    0         +0.043   59, 0          0                             1,456,049
r18, release 3.1, compact              SIGNOFF PASS    +0.700    0         +0.062   3, 0           0                             1,459,942
====================================== =============== ========= ========= ======== ============== ============================= ================

The synthesis slacks of r01 come from the synthesis tool's ideal-clock report,
before any buffering. The hold of r03 is the flow's figure at the fast corner;
its DRC markers were found by a second run on the same routing. The CI run
was made on a clean clone with ``make ci``. r06 is the whole of ``make
signoff`` on a clean clone, from synthesis to the sign-off verdict. r07 proves
the median unit's count registers on r06's final netlist and moves no figure.
r08 compares the workload's level-1 accept patterns for power and IR drop on
r06's layout, keeps one in four, and adds the readout link's busy share as a
bench figure. r09 is the release run: ``make signoff`` with the release bars and
``make handoff`` on a clean clone, on the same final DEF as r06, with power
averaged over the workload's frames. r10 brought up the header ECO of
release 1.1 on r09's layout and ran the ECO level's sign-off once with
``--record``; the ECO does not route globally, so it has no overflow figure.
r11 is the release run of 1.1: ``make signoff`` with the release bars over
both levels and ``make handoff`` on a clean clone. r12 breaks release 1.1's
power down and measures the levers of release 2.0, each on a whole layout
with the sign-off's power check alone, and ends with run H, a whole ``make
signoff`` of the 2.0 sources with ``--record``, whose figures the row gives.
r13 is the release run of 2.0: ``make signoff`` with the release bars and
``make handoff`` on a clean clone, whose layout equals run H's byte for
byte. r14 lays out the compact derivative: its three field candidates reached
the stitch stage (the 5.12 um two-column one also the route stage's global
routing, where it failed), with their WNS from the stitch stage; for the
derivative's runs the overflow gives the stitch stage's, then the route
stage's gcell edges short of tracks. Its first pass and its recorded pass
ran the whole sign-off, the latter with ``--record``. r15 is the release run
of 2.1: ``make signoff`` with the release bars over both levels and ``make
handoff`` on a clean clone, whose layouts equal r13's and r14's byte for
byte.
r16 is the first full pass of release 3.0's memory test: the first netlist
reached the stitch stage on both levels, where its second read bus
overflowed the column gaps, and the netlist with the shared merge ran
through the whole sign-off on both levels with ``--record``; its overflow
gives the stitch stage's, then the route stage's gcell edges short of
tracks.

r17 mends the partner receiver and is the release run of 3.0: the first
layout of the mended netlist stopped at the route stage's global route, the
channel density of ``trigger_summary`` was lowered, the figures were renewed
with ``--record`` on the new layouts, and ``make signoff`` with the release
bars and ``make handoff`` ran on a clean clone of commit c1a38c7.

r18 mends the metal fill, which broke the kit's fill width and space rules
that the sign-off's DRC leaves out at a release, and is the release run of
3.1: ``make signoff`` with the release bars and ``make handoff`` on a clean
clone of commit a0b0f06. Its DRC column counts the sign-off's markers; the
own fill rule check found none either.
