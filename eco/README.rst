ECO 1
=====

The patches and stages below run at commit ``87a0c1a``, on release 1.0's
sources, where ``make eco1-views`` and ``signoff run
signoff/rata_wge_eco1.toml`` build and judge them. Release 1.1 is now a new
layout of the top from the tree, whose RTL, model, testbench and cases hold
these patches, so they stay outside the build and CI and no longer apply to
the tree. The ECO's layout failed sign-off's ``routing`` and ``drc`` checks
(run ``rata_wge_eco1_1``).

ECO 1 turns release 1.0 of ``rata_wge`` into release 1.1. It adds one
read-only register in the core clock domain, ``PADDING`` at offset 0x24, which
counts the padding tokens that the engine has dropped since the core reset, and
it sets the version field of ``ID`` to 0x02. The document "Rata-WGE interface"
specifies the register in its sections "Registers" and "Padding count".

The files of release 1.0 under ``rtl/``, ``model/``, ``tb/`` and ``tests/`` are
not edited. The change is held in three patches, which apply in this order to a
copy of the repository with ``patch -p1 --no-backup-if-mismatch``:

======================  =================================================================
patch                   contents
======================  =================================================================
``01-rtl.patch``        the counter in the core registers, fed with the pack's token and
                        kept counts from the segment table, its decode in the APB bridge,
                        and ``ID`` version 0x02
``02-model.patch``      the padding of a pack and of a run of packs in the reference model,
                        its tests, and the case generator, which writes ``padding.hex``
                        into every top case; also the generated ``padding.hex`` files and
                        the cases' README
``03-testbench.patch``  the ``PADDING`` checks of the top testbench in
                        ``tb/rata_wge_tb_padding.svh``, the calls to them and the new
                        ``ID`` value in ``tb/rata_wge_tb.sv``, and the new ``ID`` value
                        in the four-state testbench ``tb/xcheck/rata_wge_xcheck_tb.v``
======================  =================================================================

To build a patched copy outside the repository and check the model and cases
in it, run this from the repository's root::

    copy=/tmp/rata_wge_eco1
    mkdir $copy
    git archive HEAD | tar -x -C $copy
    for name in 01-rtl 02-model 03-testbench; do
        patch -d $copy -p1 --no-backup-if-mismatch < eco/$name.patch
    done
    cd $copy
    python3 -m pytest -q model/
    python3 model/gen_cases.py --check

The generated case files are carried in ``02-model.patch``. To write them
again from the patched generator, run ``python3 model/gen_cases.py`` in the
copy, which must give the same files.

The testbench reads its cases from ``tests/cases`` below the folder that it runs
in, or from the folder that the plusarg ``+cases=`` names. A bench that is built
from a patched copy but runs from the repository's root must add ``+cases=``
with the copy's ``tests/cases`` to every run. Otherwise it reads the released
cases, which have no ``padding.hex``, and every run fails.

The testbench reads ``PADDING`` in every run of ``designs/rata_wge.json``. Once
a run's packs have drained, it compares the register with the sum of the
model's padding over the packs sent since the last core reset. During traffic,
it requires the padding of a whole number of packs, between the packs that
``PACKS`` and ``BLOCKS`` show started and those whose last descriptor was
accepted. The ``apb``, ``reset_core``, ``reset_apb`` and ``reset_both`` runs
also check the reset value, the refusal while the core is in reset, that a
write is ignored, that ``presetn`` keeps the count, and that a core reset in
the middle of a pack leaves 0 and the packs after it are counted again.

Building the ECO
----------------

``make eco1-views`` builds release 1.1 into ``build/eco1`` from release 1.0's
top database, which it builds first if needed. The stages are scripted in
``flow/eco1/`` and each saves its database:

==================  ==============================================================
stage               what it does
==================  ==============================================================
``eco1-src``        applies the patches to ``build/eco1/src``, rewriting only files
                    whose content changed
``synth``           synthesises the patched RTL with the top's settings
``eco_diff``        compares the netlist with release 1.0's, input by input, and
                    writes the cones of the changed and added registers
                    (``cones.json``)
``eco1_netlist``    puts the cones into release 1.0's final database, sweeps the
                    gates that nothing reads, and joins the added registers to the
                    clock leaf, scan enable and scan chain of their neighbours
``eco1_place``      places and repairs the new cells with every released cell held
``eco1_route``      routes the new nets, the changed ones and the released nets that
                    cross a new cell, with every other wire held
``eco1_timing``     threshold-voltage swaps of the ECO's cells on the extracted wires
fill to views       the top's own fill, GDS, final timing and view stages
==================  ==============================================================

``signoff/rata_wge_eco1.toml`` signs the result off against the top's locked
limits, with a ``[frozen]`` table against release 1.0's final database, and
``scripts/own_checks.sh --top eco1`` runs the project's own checks on it. The
run record ``rata_wge_eco1_1`` gives the figures.
