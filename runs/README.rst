Runs
====

Each row is one layout or sign-off run that decided something. Slack is
at the SS corner in func mode unless the record says otherwise, in ps.
Area is standard-cell area in um2, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - cells
   * - 01
     - bcdce69
     - placement
     - -40.5
     - -621.8
     - -6.7 (ideal clocks)
     - none
     - not run
     - 15,238
     - 68,912 synthesized
   * - 02
     - 4592610
     - routed, sign-off timing and layout
     - +26.5
     - 0
     - -58.7 (shift)
     - none
     - 0 (router)
     - 13,921
     - 87,882
   * - 03
     - fff0e25
     - whole sign-off, stopped in the clock check
     - met
     - 0
     - met
     - none
     - 0
     - 14,149
     - 91,078
   * - 04
     - e20e1b7
     - whole sign-off, all checks but the record pass
     - +45.8
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 14,300
     - 93,837
   * - 05
     - 7da8efa
     - whole sign-off with record, SIGNOFF PASS
     - +45.8
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 14,300
     - 93,837
   * - 06
     - d67a7c3
     - make signoff from a clean checkout, SIGNOFF PASS
     - +45.8
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 14,300
     - 93,837
   * - 07
     - 3d08514
     - one lane, whole sign-off with record; crossings failed on a pattern
     - +55.0
     - 0
     - +11.4 (FF)
     - none
     - 0
     - 12,372
     - 79,679
   * - 08
     - 35a2fb6
     - every port on its own buffer, whole sign-off with record; crossings
       failed on a cloned gate; read-back of the views passed
     - +41.2
     - 0
     - +11.6 (FF)
     - none
     - 0
     - 12,389
     - 80,022
   * - 09
     - ec27b9c
     - make signoff from a clean checkout, SIGNOFF PASS; read-back passed
     - +41.2
     - 0
     - +11.6 (FF)
     - none
     - 0
     - 12,389
     - 80,022
   * - 10
     - f968df4
     - make signoff from a clean checkout after the bench fix, SIGNOFF
       PASS; read-back passed
     - +41.2
     - 0
     - +11.6 (FF)
     - none
     - 0
     - 12,389
     - 80,022
   * - 11
     - ffbcc45
     - release 1.0: make signoff from a clean checkout with the outline
       goal, SIGNOFF PASS; read-back passed; release run SIGNOFF PASS
     - +41.2
     - 0
     - +11.6 (FF)
     - none
     - 0
     - 12,389
     - 80,022
   * - 12
     - 8e89d53
     - hold correlation on run 11's layout, no new layout
     - +41.2
     - 0
     - +11.6 (FF)
     - none
     - 0
     - 12,389
     - 80,022
   * - 13
     - 369fc23
     - hold repair on the sign-off extraction, scan order, tree balance;
       sign-off passed but the record check, own checks passed
     - +59.3
     - 0
     - +4.0 (FF, shift)
     - none
     - 0
     - 11,818
     - 71,167
   * - 14
     - 6d86c96
     - release 1.1: make signoff from a clean checkout, SIGNOFF PASS;
       read-back passed; release run SIGNOFF PASS
     - +48.5
     - 0
     - +3.8 (FF, shift)
     - none
     - 0
     - 11,762
     - 70,349
   * - 15
     - f816e4f
     - release 1.2: the KEY_SPLIT ECO on release 1.1's database; make
       signoff from a clean checkout, SIGNOFF PASS for both configurations;
       both read-backs passed; release run of the ECO configuration
     - +48.3
     - 0
     - +4.1 (FF, shift)
     - none
     - 0
     - 11,855
     - 70,950
   * - 16
     - 9e9bc13
     - release 1.3 trials: three layouts of the folded RTL with spare cells;
       whole sign-off of the third, all checks but the record passing
     - +32.0
     - 0
     - +4.8 (FF, shift)
     - none
     - 0
     - 12,103
     - 72,263 (flow count)
   * - 17
     - 98d5a2e
     - release 1.3: make signoff from a clean checkout, release run,
       read-back; make release-1.2 with both configurations
     - +31.5
     - 0
     - +4.1 (FF)
     - none
     - 0
     - 12,104
     - 73,213
   * - 18
     - eefe985
     - release 1.4 trials: five routing attempts of the metal-only ECO, a
       sign-off trial (frozen M1 and routing failed), routing rounds, and a
       whole sign-off with ``--record`` (SIGNOFF PASS)
     - +32.1
     - 0
     - +4.1 (FF)
     - none
     - 0
     - 12,104
     - 73,213
   * - 19
     - 0492c6a
     - release 1.4: make signoff from a clean checkout (release 1.3 and the
       ECO), own checks of both, read-back of both, reports, release run of
       the ECO configuration; make release-1.2 at 0aef18b
     - +32.1
     - 0
     - +4.1 (FF)
     - none
     - 0
     - 12,104
     - 73,213
   * - 20
     - d854f54
     - release 2.0 trials: three two-lane layouts; whole sign-off of the
       first (all but the record), fixes from it and the design review,
       whole sign-off of the third, then again with ``--record`` (SIGNOFF
       PASS)
     - +40.6
     - 0
     - +3.4 (FF)
     - 158 tracks after global routing, none after detailed routing
     - 0
     - 13,981
     - 84,035 (flow count)
   * - 21
     - 5968c1e
     - release 2.0 trials: read-back of run 20's layout failed on AHB input
       hold; four layouts with port buffers at the pins, locked, and late
       port leaves raised in the fix stage; read-back passed
     - +40.7 (flow)
     - 0
     - +6.1 (FF, flow)
     - 130 tracks after global routing, none after detailed routing
     - 0 (router)
     - 13,988 (flow)
     - 84,750 (flow count)
   * - 22
     - 5968c1e
     - release 2.0: make signoff from a clean checkout, own checks,
       read-back, reports, release run, lock; make release-1.4 at 240303c
       and make release-1.2 at 00068fb (not finished: the machine was shut
       down); CI rehearsal
     - +28.1
     - 0
     - +6.1 (FF)
     - 130 tracks after global routing, none after detailed routing
     - 0
     - 14,039
     - 85,914
   * - 23
     - 54785a7
     - release 2.0 again: the flow's port reference register found 13 ps
       earlier than sign-off's, the two-lane fix stage's setup margin
       raised to 45 ps, record renewed; make signoff from a clean checkout,
       own checks, read-back, reports, release run, lock; make release-1.4
       and make release-1.2 at 54785a7 (and 3164f3f); CI rehearsal
     - +36.1
     - 0
     - +6.1 (FF)
     - 130 tracks after global routing, none after detailed routing
     - 0
     - 14,039
     - 85,914
   * - 24
     - a386e84
     - the 1.1 GHz grade (0.909 ns) with the unchanged RTL: trial to the
       repair on global routes (-112.9 ps and 721 failing endpoints before
       it, +9.8 ps after), then the whole flow to GDS and sign-off's timing
       items, power and drop; no whole sign-off
     - +39.8
     - 0
     - +3.8 (shift, FF)
     - 108 tracks after global routing, none after detailed routing
     - 0 (router)
     - 14,176 (count of the DEF)
     - 87,166
   * - 25
     - 7acc9f0, b0daa5f (trials from the tree before them)
     - the grade's grid trials: M5 straps at one-sided row ends with
       keep-off zones, centre VDD straps, hold round, scan_in buffers
       locked, early leaf for repeat_pass, the SDC's clock mux cut; four
       layouts, two with sign-off power and drop (1.82% / 1.72% and
       2.03% / 1.74%)
     - +43.5 (flow, layout 25d)
     - 0
     - +6.1 (flow, FF)
     - 189 to 291 tracks after global routing, none after detailed routing
     - 0 (router)
     - 14,076 (flow, 25d)
     - 85,471 (25d)
   * - 26
     - 3914af3 (record a2b86b4)
     - release 3.0, the 1.1 GHz grade, from a clean checkout: make signoff
       with the record, every own check, read-back, reports, release run
       and lock; release 2.0, 1.4 and 1.2 rebuilt beside it; CI rehearsal
     - +33.7
     - 0
     - +4.5 (shift, FF)
     - 271 tracks after global routing, none after detailed routing
     - 0
     - 14,144
     - 86,891
   * - 27
     - ea3123a (record 582a42d)
     - release 3.0 with the handshake outputs' reset terms and the stash
       budget at 550 ps, from a clean checkout: make signoff with the
       record, every own check, read-back, reports, release run; three
       layouts of the same change before it in the working build (A, B, C)
     - +37.3
     - 0
     - +3.1 (shift, FF)
     - 165 tracks after global routing, none after detailed routing
     - 0
     - 14,027
     - 86,020
