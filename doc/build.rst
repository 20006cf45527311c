Building and signing off
========================

Every level builds from the same RTL with make, and ``LEVEL`` selects the
level (``fde_slice`` by default). Each level builds under ``build/LEVEL/``,
and ``build/`` is a link to a folder outside the checkout. Each stage is
rebuilt only when the content of its inputs changes.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the test command that CI runs, for every level side by side: model
       self-test and vectors (written again in a copy), bench with coverage
       and mutants (the strip's run stands for the 2:1 derivative, whose RTL,
       defines and bench are the same), the whole layout (with the metal-only
       change for ``fde_slice``), floorplan and constraint checks, equivalence
       of the layout netlist, the reset clocking check, early sign-off, and
       for the parity derivative its upset test and the flag mutant's proof;
       for the ECO level ``fde_slice_uw2`` its lock, design and bench checks
       on the patched copy, its synthesis, that netlist's equivalence and the
       early run on it
   * - ``make signoff``
     - every level's whole sign-off run and own checks, one after the other,
       or ``SIGNOFF_JOBS`` levels side by side with a log each in
       ``build/signoff/`` (``SIGNOFF_FLAGS=--record`` or ``--release`` are
       passed on)
   * - ``make LEVEL=... signoff-level``
     - the same for one level
   * - ``make final``
     - release 1.1's layout from its RTL: every stage to the routed database,
       DEF and GDS
   * - ``make metal_eco``
     - the metal-only change on that layout: patched database, DEF, GDS,
       netlist and SPEF
   * - ``make LEVEL=fde_slice_1g25 final``
     - the grade's layout from synthesis to the final database, DEF and GDS;
       likewise ``LEVEL=fde_slice_2to1``
   * - ``make LEVEL=fde_slice_uw2 eco_uw2``
     - the ECO level: the patched RTL's synthesis, the inserted logic's
       synthesis, and the ECO stage on release 1.2's final database (which
       the strip's level rebuilds first)
   * - ``make LEVEL=fde_slice_uw2 eco-paths``, ``removed-fill``
     - the worst setup at SS and hold at FF through the new logic of each
       unit; the fill that the stage removed, written to
       ``eco/uw2_removed_fill.txt``
   * - ``make LEVEL=fde_slice_2to1 plan-compare``
     - one of the derivative's floorplans (``FLOORPLAN_PLAN=A`` or ``B``, each
       in a build folder of its own, ``BUILD=...``) through the tree and a
       global route, with the comparison figures and congestion map
   * - ``make views``
     - a level's hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist,
       SPEF, standalone SDC of both modes, power reports
   * - ``make views-check``
     - the views read as the top reads them, against the block's own timing
   * - ``make picture``, ``make eco-picture``
     - the layout picture, and the close-ups of the two edits of release 1.2
       (of the ECO level's edit with ``LEVEL=fde_slice_uw2``)
   * - ``make own-checks``
     - the own checks: scan shift, reset unknowns, reset clocking, power
       ratios, layout figures, and the mask comparison (``fde_slice``), the
       drop-in check (the grade), the spares check (the derivatives and the
       ECO level) or the ECO's cell, clock, wire, fill, abstract and port
       timing checks (the ECO level)
   * - ``make LEVEL=fde_slice_par parity-flag-proof``
     - the proof that the parity derivative's surviving flag register mutant
       equals the RTL at the ports: the output stage's equivalence and the
       slice's properties, nine jobs in about 10 s
       (``tests/parity_flag_proof.sh``)
   * - ``make LEVEL=fde_slice_uw2 uw2-mutant-proof``
     - the proof that seven of the ECO level's equivalent mutants equal the
       patched RTL: miters of the decoder, the input stage and the slicer,
       the transform's framing, the scheduler's start accept, the bank
       select on the whole slice by 4-induction with its lemmas checked on
       two bench runs, and a breaking copy beside each, 22 jobs in about
       100 s (``tests/uw2_mutant_proof.sh``)
   * - ``make causes``
     - tables of hold repair, clock insertion, scan order and clock power on
       a build (``CAUSES_BUILD``)
