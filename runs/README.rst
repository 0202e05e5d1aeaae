Runs
====

One row for each run that decided something. Figures are at the SS corner in
``func`` with ideal clocks and estimated wires unless the stage says routed.
Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - cell area um2
     - record
   * - R01
     - eqs
     - synthesis, 32 queues
     - -126.7
     - -79.5
     - 
     - 
     - 
     - 14,564
     - r01_first_synthesis.rst
   * - R02
     - eqs
     - synthesis, 24 queues
     - -182.1
     - -143.5
     - 
     - 
     - 
     - 11,326
     - r01_first_synthesis.rst
   * - R03
     - eqs
     - placement, 24 queues
     - -219.3
     - -76.2
     - not run
     - not run
     - not run
     - 12,406
     - r03_first_placement.rst
   * - R04
     - eqs
     - placement with setup repair, 24 queues
     - +44.7
     - 0
     - not run
     - not run
     - not run
     - 13,277
     - r04_placement_closed.rst
   * - R05
     - eqs
     - global route, 24 queues, propagated clocks
     - -156.2
     - -38.1
     - -72.6 (FF)
     - 7,063
     - not run
     - 15,179
     - r05_cts_groute.rst
   * - R06
     - eqs
     - global route, 24 queues, hub entry held to half density
     - -115.1
     - -56.2
     - -67.2 (FF)
     - 1,449
     - not run
     - 14,991
     - r06_hub_density.rst
   * - R07
     - eqs
     - routed and filled to GDS, 24 queues, extracted wires
     - +17.0
     - 0
     - +5.2 (FF)
     - 58 at global route
     - 0 router markers
     - 15,169
     - r07_routed.rst
   * - R08
     - eqs
     - routed, filled, GDS, whole sign-off run, port buffers
     - +23.6 (sign-off)
     - 0
     - +1.5 (FF, sign-off)
     - 74 at global route
     - 0 router markers; deck 354 in 2 rules
     - 15,497
     - r08_signoff.rst
   * - R09
     - eqs
     - routed ECO stage, decap fill, whole sign-off run recorded
     - +28.5 (sign-off)
     - 0
     - +4.7 (FF, sign-off)
     - 53 at global route
     - 0 router markers; deck 354 in 2 rules
     - 15,344
     - r09_eco.rst
   * - R10
     - eqs
     - memory views and M4 stubs, whole sign-off run, SIGNOFF PASS
     - +32.2 (sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - 45 at global route
     - 0 router markers; deck passes (154 windows)
     - 15,377
     - r10_signoff.rst
   * - R11
     - eqs
     - release 1.0: ``make signoff`` from a clean clone of ``0e54d53``, recorded, SIGNOFF PASS, and ``--release`` SIGNOFF PASS; layout bit for bit R10's
     - +32.2 (sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - 45 at global route
     - 0 router markers; deck passes (own draw and seeds 3 to 10)
     - 15,377
     - r11_release.rst
   * - R12
     - eqs32
     - first layout at 32 queues: synthesis, outline, flow to GDS and views; ``eqs`` rebuilt byte for byte
     - +20.2 (routed)
     - 0
     - +10.0 (FF, routed)
     - 134 at global route
     - 0 router markers
     - 18,140
     - r12_eqs32_first_layout.rst
   * - R13
     - eqs32
     - ``make LEVEL=eqs32 signoff`` from a clean clone of ``67da24b``, recorded, SIGNOFF PASS; layout byte for byte R12's
     - +27.6 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 134 at global route
     - 0 router markers; deck passes (own draw and seeds 2 to 10)
     - 18,140
     - r13_eqs32_signoff.rst
   * - R14
     - eqs
     - ``make signoff`` from a clean clone of ``67da24b``, recorded, SIGNOFF PASS; release 1.0 rebuilt byte for byte
     - +32.2 (sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - 45 at global route
     - 0 router markers; deck passes (154 windows)
     - 15,377
     - r14_eqs_signoff.rst
   * - R15
     - eqs32
     - global route overflow: two more attempts at its cause and seven trials, through global route; none taken
     - +2.0 (placed, R12's flow)
     - 
     - +2.8 (FF, global route)
     - 134 kept; 90 to 947 in the trials
     - not run
     - 
     - r15_eqs32_overflow.rst
   * - R16
     - eqs32
     - release 1.1: ``signoff run --release`` on R13's build of ``67da24b``, SIGNOFF PASS
     - +27.6 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 134 at global route
     - 0 router markers; deck passes (166 windows)
     - 18,140
     - r16_release_1_1.rst
   * - R17
     - eqs
     - release 1.1: ``signoff run --release`` on the build of ``67da24b`` (R14's files, byte for byte), SIGNOFF PASS (second run; the first failed its audit on a full disk)
     - +32.2 (sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - 45 at global route
     - 0 router markers; deck passes (154 windows)
     - 15,377
     - r16_release_1_1.rst
   * - R18
     - eqs
     - repaired RTL: new layout (hub region for 0.65) and ``make signoff`` from a clean clone of ``e4428d7``; 22 checks passed, then the stop of the session ended the run in its audit, with no verdict (R20 signs this layout off)
     - +24.3 (routed; sign-off ``slack`` passes)
     - 0
     - +6.2 (FF, routed)
     - 40 at global route
     - 0 router markers; deck passes (its draw)
     - 
     - r18_eqs_repaired.rst
   * - R19
     - eqs32
     - repaired RTL: new layout with a second placement after the setup repair, flow to GDS, views and own checks; sign-off not run
     - +24.5 (routed)
     - 0
     - +10.0 (FF, routed)
     - 166 at global route
     - 0 router markers
     - 
     - r19_eqs32_repaired_layout.rst
   * - R20
     - eqs
     - repaired RTL: ``make signoff`` from a clean clone of ``ae14f31`` (R18's layout, byte for byte), recorded; SIGNOFF PASS, 28 checks, 8 of 8 steps
     - +36.4 (sign-off)
     - 0
     - +5.6 (FF, sign-off)
     - 40 at global route
     - 0 router markers; deck passes (154 windows; with seeds 3 to 7, 393 of 770)
     - 16,066
     - r20_eqs_signoff.rst
   * - R21
     - eqs32
     - repaired RTL: ``make LEVEL=eqs32 signoff`` from a clean clone of ``ae14f31`` (R19's layout, byte for byte); own steps and 23 checks passed, the audit of the constraints far slower than before, no verdict
     - sign-off ``slack`` passes
     - 
     - sign-off ``slack`` passes
     - 166 at global route
     - deck passes (171 of 851 windows, and seeds 3 and 4)
     - 
     - r21_eqs32_signoff.rst
   * - R22
     - eqs32
     - repaired RTL: ``make LEVEL=eqs32 signoff`` from a clean clone of ``a9b52ec`` (R19's layout, byte for byte), recorded; SIGNOFF PASS, 28 checks, 8 of 8 steps, 22,085 s; a timing probe gives each input bit's search in the audit 5.4 s at ``eqs32`` and 3.7 s at ``eqs``
     - +35.0 (sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - 166 at global route
     - 0 router markers; deck passes (171 windows; with seeds 3 to 7, 429 of 851)
     - 19,573
     - r22_eqs32_signoff.rst
