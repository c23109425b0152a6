ECO 1: a quiet tap bus
======================

Release 1.3's change on release 1.2's routed top (see ECO 1 in the
specification). ``rtl.patch`` makes the last tap-bus station load zeros while
its lane is idle, and ``bench.patch`` adds the top-level testbench's check that
an idle lane's fields read 0. ``make`` applies both with ``patch -p1`` to copies
of ``rtl/`` and ``tb/`` in ``build/eco1``, which ``designs/npe_top_eco1.json``
names; the sources in ``rtl/`` and ``tb/`` stay those of release 1.2.
``flow/npe_top/eco1.tcl`` makes the same change on the routed database, and
``signoff/npe_top_eco1.toml`` signs the result off.
