Release 1.1 from the two-release checkout
=========================================

The make rules now build release 1.2 by default and release 1.1 with ``RELEASE=1.1``. Release
1.1's relocation patches, views and sign-off configurations moved to ``eco/priority-1.1``,
``views/release-1.1`` and ``signoff/release-1.1``, its ECO folder is
``build/release-1.1/eco``, and the synthesis record is made once in ``build/record`` from
``rtl/``. These records show that the moves changed neither revision of 1.1.

Base
----

The base of release 1.1 is the flow's own routed layout, which both releases share. The build
folder held run route-21, which ``make gds THREADS=8`` had rebuilt from committed files on this
machine, and whose routed DEF equals route-22's byte for byte (run record Release 1.1). With the
new rules every stage's input digest was unchanged, so no stage ran again, and ``cmp`` still
finds ``build/route/dory_mus.def`` equal to route-22's.

ECO revision
------------

``make RELEASE=1.1 eco THREADS=8`` on that base ran every stage of the ECO from an empty
``build/release-1.1/eco``: the patched tree, the synthesis along the record, the cone script
(default prefix ``eco_``), insertion, repair, fill, the GDS merge and the metal fill.

==========================================  =====================================================
output                                      result
==========================================  =====================================================
patch.tcl                                   equal to eco-10's (``cmp``)
routed DEF                                  equal to eco-10's byte for byte (``cmp``)
cone script                                 5,342 sinks proved equal to the new netlist, in
                                            22,273 proofs
==========================================  =====================================================

``make eco-cases`` then laid ``tests/cases/insert_taken_name.tcl`` on the same base, and the
insertion stopped as it must:

.. code-block:: text

   eco-cases: tests/cases/insert_taken_name.tcl caught: Error: insert_patch.tcl, 96 insert_patch: cell _045915_ cannot be created, the name is taken

Not run
-------

The sign-off command, the fill timing and the release bars were not run again on these
rebuilds, since their DEF files equal those of the recorded release run. Release 1.1's base was
not rebuilt from an empty build folder in this session.
