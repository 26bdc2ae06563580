drc-01: the kit's extra and density rules, and a strict antenna deck
====================================================================

The whole sign-off runs the kit's main DRC rules without the extra ones, as a release of over
10,000 cells does, and without the density rules. This run put the layout of route-07 through
both, and through a stricter copy of the kit's antenna deck.

The layout
----------

``make drc-extra`` in a checkout of commit 6cf2355 rebuilt synthesis and the whole back end into
an empty build folder (about 5 minutes), then started the sign-off command's DRC with the extra
rules on. Commit 6cf2355 changes nothing of the RTL, constraints or flow of route-07 (commit
2b575a6): only a count script, documents and make targets. The density and antenna runs below
read the same GDS, ``build/flow/6_final.gds`` of that build.

Density rules
-------------

The sign-off command's DRC with ``density = true`` in a copy of the configuration (the commands of
``make drc-density``, run by hand on the built layout so that make would not touch it while the
other run read it): FAIL, 3 of 18 items passed, 3,277 s. The GDS matched the database
(``gds/wires``, ``gds/cells``), and the deck ran 590 rules. Every failing rule is a minimum
density, global or in an 800 x 800 um window; no maximum failed, and no rule of the main deck
failed. Excerpt of the report::

    FAIL  drc          3 of 18 items passed, 3277 s
      fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
      fail rule/AFil.g2: 8 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2
           chip area [%]: 25.00.'
      fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
      fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
      fail rule/M1Fil.h: 12 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for
           any 800.0 x 800.0 µm2 chip area [%]: 25.00'
      (the same pair for Metal2 to Metal5: 28, 28, 27 and 30 windows; TM1.c and TM2.c, the
      global TopMetal1 and TopMetal2 minimums)

The density log of the run gives, over 6,336,358 um2, which is the bounding box with the notch in
it: Activ 23.51%, GatPoly 13.96%, Metal1 21.16%, Metal2 11.74%, Metal3 13.35%, Metal4 13.08%,
Metal5 6.07%, TopMetal1 4.72%, TopMetal2 0%. Over the L alone (5,195,110 um2) each is 1.22 times as
high, since the notch holds nothing of the block: GatPoly is then 17.0% against its minimum of 15%,
and the rest stay under theirs (Activ 28.7%, Metal1 25.8%, Metal5 7.4%). The kit's own density
script (``run_drc.py --density_only``), run by hand on the same GDS, gave the same figures and the
same failing rules in 2,080 s.

The windows lie over the bounding box, so some reach into the notch, which the block leaves
empty. Of the failing windows, read from the markers: Activ 8 (2 wholly in the notch, 6 reaching
into it, none wholly over the L); Metal1 12 (2, 7 and 3); Metal2 to Metal5 28, 28, 27 and 30 (2,
10 and 16, 16, 15, 18). The block draws no fill. The integration note (section "Fill and
density") gives these figures to the chip, whose fill must bring the metals over the block into
the limits.

Strict antenna deck
-------------------

``scripts/antenna_strict.py`` writes a copy of the kit's antenna deck in which a layer's metal
counts only on nets that no diffusion of over 0.16 um2 reaches by that layer or those below it,
and runs it. The kit's deck decides once for the whole net whether it has a diode, so a gate
whose lower metal reaches its driver only through a higher metal passes there.

- Failing case (``make test-antenna-strict``, tests/cases/antenna_case.py): a gate of 0.065 um2
  tied to a 100 um2 Metal1 plate, with a 2 um2 diffusion joined through Metal2. The strict deck
  gave 7 markers (Ant.b from Metal1 up, since the ratio is cumulative) and the kit's deck none;
  joined on Metal1, both gave none. The case runs in CI.
- The final GDS: 31 rules, 0 markers, 48 minutes on one core. An earlier run of the same deck
  text by hand on the same GDS also gave 0 markers (54 minutes).

Extra rules
-----------

``make drc-extra`` (the sign-off command's DRC with ``extra_rules = true`` in a copy of the
configuration, 14 jobs): ERROR after 11,670 s, so the extra rules are not signed off::

    ERROR drc          2 of 3 items passed, 11670 s
      error run: klayout had not finished after 180 minutes (patience = 3 triples every
             time-out); see .../drc_extra/drc/extra4.log

The command splits the extra rules into six parts, each on one core. Four of them ended, each with
0 errors in its log: LU.a (2,397 s), LU.d (2,859 s), LU.d1 (2,170 s), and a part of 90 rules ending
with Slt.h4 (1,247 s). The main deck ran beside them in three parts, with 0 markers in each report.
Two parts had not ended when the time-out stopped the run: the one with LU.c and LU.c1 (latch-up),
and the one with 181 rules of the front end, many of them for devices that the block does not use
(pads, seal ring, MIM capacitors, resistors, bipolar transistors). Neither wrote a report, and
their logs were empty: nothing of those rules was read. The earlier try of this run, cut off by a
restart of the machine, had the same two parts still running after 98 minutes.

The command's time-out grows with ``patience`` in the configuration; a run with a longer one
would take over three hours on this die and was not made.

What was not run
----------------

No metal fill was drawn, so the density rules were not tried with fill. The two parts of the
extra rules above were not run to the end. The extra rules and the density rules were not run on
any other layout.
