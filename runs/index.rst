..  ===========================================================================
..  index.rst  Table of the layout runs
..  ===========================================================================

==========
Runs
==========

Every run that decided something has a record below. Timing is at SS with
5% OCV, the 10% derate on the SRAM and 30 ps of setup uncertainty. Placed
runs use ideal clocks and estimated wires. Area is the standard-cell area
with the SRAMs (5,618 um2, and 5,778 um2 for the 128-word bank
derivative from run 024) added. Run 001 ran on a working tree before the
first commit of the RTL, and run 003 on a copy of the working tree before
the back end was committed. Routed runs give the whole sign-off's figures,
with extracted parasitics and propagated clocks at SS, TT and FF, and their
hold column is the worst corner and mode.

=====  =======  ===============  ========  ========  ========  =========  =====  ==========  ======
Run    Commit   Stage reached    WNS (ps)  TNS (ps)  Hold      Overflow   DRC    Area (um2)  Cells
=====  =======  ===============  ========  ========  ========  =========  =====  ==========  ======
001    none     placement        +26.4     0         +30.3     not run    n/a    11,037      33,599
002    1747564  placement        +28.7     0         +25.8     not run    n/a    11,249      33,954
003    none     sign-off         +40.3     0         -13.3     0          0      12,796      33,954
004    c247d32  sign-off         +43.9     0         +10.8     0          0      12,887      33,987
005    daeac83  sign-off         +43.9     0         +10.8     0          0      12,887      33,987
006    1aa7ef0  sign-off         +43.4     0         +9.7      0          0      12,690      33,987
007    dc1dbd3  sign-off         +43.4     0         +9.7      0          0      12,690      33,987
008    da70c07  sign-off         +43.4     0         +9.7      0          0      12,690      33,987
009    da70c07  sign-off         +23.5     0         +9.8      0          0      12,598      33,987
010    aa83507  sign-off         +23.5     0         +9.8      0          0      12,598      33,987
011    7ac3c20  ECO trial, flow  +18.3     0         +10.0     n/a        0      12,615      34,031
012    8519bc9  ECO sign-off     +43.4     0         +9.7      0          0      12,707      34,031
                                 +23.5     0         +8.5      0          0      12,615      34,031
013    859f267  release 1.2      +43.4     0         +9.7      0          0      12,707      34,031
                                 +23.5     0         +8.5      0          0      12,615      34,031
014    c565518  trial, flow      +26.1     0         +10.1     not kept   n/a    not kept    34,039
                                 +17.8     0         +10.1     not kept   n/a    not kept    34,039
015    19c9357  sign-off         +29.5     0         +7.0      0          0      12,868      34,031
                                 +25.8     0         +5.9      0          0      12,800      34,031
016    a481de7  release 1.3      not kept  not kept  not kept  not kept   0      not kept    not kept
                                 not kept  not kept  not kept  not kept   0      not kept    not kept
017    f03f911  ECO partial      +29.5     0         +7.0      not kept   n/a    not kept    not kept
                                 +25.8     0         +5.9      not kept   n/a    not kept    not kept
018    99e0c12  ECO sign-off     +29.5     0         +7.0      not kept   0      12,868      33,976
       88e62de                   +25.8     0         +5.9      not kept   0      12,800      33,976
019    ffdc5d8  release 1.4      not kept  not kept  not kept  not kept   0      not kept    not kept
                                 not kept  not kept  not kept  not kept   0      not kept    not kept
020    ead700c  trial, flow      +35.3     0         +10.2     not kept   n/a    not kept    not kept
021    14fc1f2  final database   not kept  not kept  not kept  not kept   n/a    not kept    not kept
022    5dba3f6  sign-off         +41.4     0         +9.8      0          0      12,800      34,239
023    a29c325  release 1.5      +41.4     0         +9.8      not kept   0      not kept    34,239
024    51f729b  sign-off, trial  +36.7     0         +3.2      0          0      13,072      34,525
025    24cd208  sign-off         +28.3     0         +9.1      0          0      13,046      34,525
026    aee5bff  release 1.6      +28.3     0         +9.1      0          0      13,046      34,525
027    eff85d0  sign-off, trial  +29.2     0         +9.1      0          0      not kept    not kept
028    2b0a493  sign-off         +25.1     0         +9.3      0          0      12,805      34,022
029    2b0a493  final database   not kept  not kept  not kept  not kept   n/a    not kept    not kept
030    2e02a8b  release 1.7      +25.1     0         +9.3      0          0      12,805      34,022
031    a5e01cc  trial, flow      +27.3     0         +10.2     not kept   n/a    12,815      34,459
032    aa1e096  sign-off fail    +28.0     0         +9.0      0          0      12,836      34,291
       b65341e  sign-off         +25.1     0         +7.5      0          0      12,804      34,516
       b65341e  sign-off         +38.9     0         +8.9      0          0      12,860      34,705
       880e4c2  sign-off         +27.4     0         +9.5      0          0      13,162      35,103
033    93fe43d  release 1.8      +28.0     0         +9.0      0          0      12,836      34,291
                                 +25.1     0         +7.5      0          0      12,804      34,516
                                 +38.9     0         +8.9      0          0      12,860      34,705
                                 +27.4     0         +9.5      0          0      13,162      35,103
034    535aaf0  sign-off         +47.9     0         +9.8      0          0      12,907      34,332
       535aaf0  own check fail   +22.1     0         +9.3      0          0      12,781      34,310
       a28b136  sign-off         +29.9     0         +9.1      0          0      12,798      34,310
       535aaf0  sign-off         +26.0     0         +10.0     0          0      12,844      34,550
       535aaf0  sign-off fail    +30.5     0         +9.7      0          0      13,094      34,952
       d6b2f47  own check fail   +30.5     0         +9.7      0          0      13,094      34,952
       4d74f77  sign-off         +30.5     0         +5.7      0          0      13,096      34,952
035    b18a79d  release 1.9      +47.9     0         +9.8      0          0      12,907      34,332
                                 +29.9     0         +9.1      0          0      12,798      34,310
                                 +26.0     0         +10.0     0          0      12,844      34,550
                                 +30.5     0         +5.7      0          0      13,096      34,952
=====  =======  ===============  ========  ========  ========  =========  =====  ==========  ======

Records
=======

- ``001-first-placement.rst``: first full synthesis and placement
- ``002-placement.rst``: placement at the frozen outline
- ``003-first-signoff.rst``: first routed layout and whole sign-off
- ``004-signoff.rst``: whole sign-off from a clean checkout, SIGNOFF PASS
- ``005-repeat.rst``: repeat from a clean checkout with the record check, and the clock report
- ``006-closure.rst``: hold repaired by cause, the drop figures reconciled, and a whole
  sign-off with every own check, SIGNOFF PASS
- ``007-release.rst``: release 1.0, sign-off with the release bars, the views built and
  read back, SIGNOFF PASS
- ``008-rebuild.rst``: release 1.0 rebuilt from the two-level scripts, SIGNOFF PASS with
  the record of run 006
- ``009-compact.rst``: floorplan trials and whole sign-off of the compact derivative
- ``010-release.rst``: release 1.1, the derivative signed off with the release bars and
  its views read back
- ``011-eco1-trials.rst``: trial rounds of ECO 1 on both released layouts, which set the
  chain entry, the proof in two steps and the ECO's bounds
- ``012-eco1-record.rst``: whole sign-off of both ECO 1 levels with the record, SIGNOFF
  PASS with the frozen table (engine, then derivative)
- ``013-release.rst``: release 1.2, both ECO levels signed off with the release bars from a
  clean checkout, their views read back, the released databases rebuilt byte for byte
- ``014-rev2-trials.rst``: trial rounds of both second revisions, which set the spare
  grids, the drop-in pins and the ``ctrl_clk`` pin cell, and the released levels
  rebuilt byte for byte
- ``015-rev2-record.rst``: whole sign-off of both second revisions with the record,
  SIGNOFF PASS with the drop-in frozen table, every own check, DRC draws and windows
- ``016-release.rst``: release 1.3, both second revisions signed off with the release
  bars from a clean checkout, their views read back against the released views
- ``017-eco2-trials.rst``: trial round of ECO 2 on both revisions, which set the bound on
  the nets routed again, with the partial sign-off and the timing at the touched pins
- ``018-eco2-record.rst``: whole sign-off of both ECO 2 levels with the record, SIGNOFF
  PASS with the frozen base layers, every own check, the DRC windows of the change
- ``019-release.rst``: release 1.4, both ECO 2 levels signed off with the release bars
  from a clean checkout, their views read back against the released views
- ``020-fast-trials.rst``: four trials of the faster speed grade, which set the setup margin
  of the repair and the ``core_clk`` root at its pin, with the paths of the grade's budgets
- ``021-rebuild.rst``: releases 1.0 to 1.4 rebuilt byte for byte after the grade's changes
  to the shared layout scripts
- ``022-fast-record.rst``: whole sign-off of the faster grade with the record, SIGNOFF PASS,
  every own check, the views read back against release 1.0's, DRC draws and windows
- ``023-release.rst``: release 1.5, the faster grade signed off with the release bars from
  a clean checkout, its views read back against release 1.0's, its layout byte for byte
  that of run 022
- ``024-sram128-trials.rst``: trials of the 128-word bank derivative, which set the stack
  gap from the global route's congestion at the pin channels and the feed of the macros'
  clock gates, with the first whole sign-off and the released levels rebuilt byte for byte
- ``025-sram128-record.rst``: whole sign-off of the derivative with the record, SIGNOFF
  PASS, every own check, the views read back against release 1.0's, DRC draws and windows
- ``026-release.rst``: release 1.6, the derivative signed off with the release bars from a
  clean checkout after a first attempt that lacked the frozen start, its views read back,
  the released levels rebuilt byte for byte
- ``027-rev3-trials.rst``: trials of the third revision, which set the clock roots at
  their pins, the spare regions, a repeater on each bank gate's feed and the growing of
  clock drivers, with a first whole sign-off whose own clock check failed, and the
  finding on the checking model's first form
- ``028-rev3-record.rst``: whole sign-off of the third revision with the record, SIGNOFF
  PASS with the power goal, every own check, the power by unit and the idle power, DRC
  draws and windows
- ``029-rebuild.rst``: releases 1.0 to 1.6 rebuilt byte for byte after the third
  revision's changes to the clock tree stage and the bank gate's source
- ``030-release.rst``: release 1.7, the third revision signed off with the release bars
  from a clean checkout, its views read back against release 1.0's, its layout byte for
  byte that of run 028
- ``031-repairs.rst``: the five runs of release 1.8's repairs against release 1.7's RTL,
  the tools' hook with the same layout, the first layouts of the mended sources, and the
  pins that the mended netlist moved
- ``032-record.rst``: record runs of the four macros of release 1.8, with the trials that
  set the clock trunk, the balance margin, the density and the repair of the test_mode
  tree, and the rebuffered input port
- ``033-release.rst``: release 1.8, the four macros signed off with the release bars from
  one clean checkout, their layouts byte for byte those of run 032
- ``034-record.rst``: the run of release 1.9's repair against release 1.8's RTL, the
  global route redraw, and record runs of the four macros, with the trials that set the
  compact revision's clock root halfway to its pin and the 128-word derivative's case
  ports and clock repeaters in the routed repair
- ``035-release.rst``: release 1.9, the four macros signed off with the release bars from
  one clean checkout, their layouts byte for byte those of run 034
