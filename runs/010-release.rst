..  ===========================================================================
..  010-release.rst  Release 1.1, the compact derivative
..  ===========================================================================

================================================
Run 010: release 1.1, the compact derivative
================================================

Run 010 is ``make signoff LEVEL=precoder_engine_compact THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of commit aa83507 with an empty
build folder, then ``make views`` and ``make views-read`` of the same level.
The sign-off and its own checks took 34.4 minutes.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    13 passed, 0 failed
    VIEWS name lef MACRO precoder_engine_compact
    VIEWS name gds top cell precoder_engine_compact
    VIEWS PASS

Every recorded figure equals run 009's: setup +23.5 ps, hold +9.8 ps, cell
area 6,980 um2, 38,642 placed cells, 74.1 mW, wire 263,627 um, die 19,940.3
um2, and sign-off's drop 0.43% (2.98 mV). The figures against release 1.0
are listed in the list of releases. What was not checked is listed in run
009's record and in the Precoder Engine Integration Notes, section 9.
