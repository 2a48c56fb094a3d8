Second routed layouts: the top's first-run failures
===================================================

Runs 18 and 19 rebuilt both levels after the fixes that the top's first
sign-off run (run 17, ``first_route.rst``) called for, and ran the sign-off
command again, the slice first. RTL 7b9fdd8, flow and constraints 0f3c669.

Causes and fixes
----------------

- gatesim, and the top's RTL bench from a random power-up state: the fault
  was in the benches, not the design. The simulator evaluated both arms of
  ``exists(k) ? a[k] : 0`` on an associative array, so the read created the
  entry with its power-up value. From a random state the top bench then
  expected 176 bitmap lines of random data::

      bitmap line 0x000020000500 (heap 0x000080014000): read 000...0 expected d05447ebf1c520c06f300ace9468ba07
      DBG exists 1 num 101                     (a probe at line 100 of 256)

  Every such read now sits under an ``if``. All twelve top tests pass from
  random and all-ones power-up states on the RTL (``+verilator+rand+reset+1``
  and ``+2``).
- crossings: the reset synchronizer's test bypass is now an inverter and an
  AO22 of the kit, instantiated in ``mte_rst_sync``, so that synthesis cannot
  fold it into the reset's loads (an RTL change after the freeze, for this
  report). The early sign-off in CI then found two void exceptions in the
  top's functional constraints::

      fail paths: 1 of 18 exceptions match no path in any mode: set_false_path at constraints/mte_top.func.sdc:62

  The false path to the slices' ``rst_n`` pins matched nothing, and the one
  to all register data pins covered only the six synchronizer flops'
  asynchronous clears, where it cancelled their one-period bound. Both were
  removed; the layout built before that (flow 25436de) was not signed off.
- hold in shift at the top's scan inputs: the flow now gives every scan input
  the early edge of its chain's clock, so repair sees the path from the port
  to the first flop.
- static drop: the analysis feeds each slice's current into its M5 pins at
  the slice's middle row. Nearly all of it ran along one M6 strap, and the
  worst resistors were the 1.8 um of 0.12 um pin from that row to the strap
  and its two-cut V5 array::

      M5 419.448 150.504 - M5 419.448 152.280   1.385 mA
      M5 419.448 150.504 - M6 419.448 150.504   1.240 mA
      M6 420.792 150.504 - M7 420.792 150.504   3.944 mA

  The top's macro grid now has its own M6 pairs over each slice, 0.544 um
  wide every 4.32 um, in place of 0.288 um every 8.64 um; the strip keeps the
  old pitch for its east-west wires.
- electrical (scan enable slew, scan output buffer) and the shift-mode reset
  bound were fixed in flow 5a30075 and constraints 924bfc5.

The intermediate top layout (flow 25436de) ran every check but DRC in a
partial run: gatesim, crossings, electrical and slack passed there. Run 19
on the rebuilt layout then passed every check, with nothing pending::

    PASS  drc          3 of 3 items passed, 8055 s
            note: the deck ran on 500 of the die's 2496 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 8532 s
    PASS  routing      6 of 6 items passed, 9221 s
    SIGNOFF PASS mte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop's IR reports read 6.6 mV (0.94%) on VDD and 9.0 mV (1.29%)
on VSS. The whole top run took 2 h 40 min with 14 cores, over an hour of it
in DRC. Its setup figure of 0.0 ps is the slices' scan outputs into the
lockup latches in the functional mode, where the latch borrows; the worst
flop endpoint has +32.1 ps (``m_axi_wready`` into the write stage).

Not checked here: DRC on the windows that the command's sample left out
(1,996 of 2,496 at the top, 176 of 220 in the slice); revision b0.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, run 16
     - slice, run 18
     - top, run 17
     - top, run 19
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (27 checks)
     - FAIL (five checks)
     - SIGNOFF PASS (29 checks)
   * - setup, SS (sign-off)
     - +17.2 ps
     - +24.9 ps
     - +144.9 ps (func)
     - 0.0 ps at the scan lockup latches (time borrowed), +32.1 ps at the flops; shift +771.2 ps
   * - hold, FF (sign-off)
     - +6.4 ps
     - +9.2 ps
     - +10.5 ps (func), -7.4 ps (shift)
     - +9.1 ps (func and shift)
   * - static drop VDD / VSS
     - 0.18% / 0.17%
     - 0.18%
     - 2.20% / 2.31%
     - 0.94% / 1.29%
   * - routed wire
     - 329,552 um
     - 328,251 um
     - not reported
     - 1,586,214 um
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - flat timing between registers (own script)
     - setup +27.3 ps (func SS), +785.9 ps (shift SS); hold +9.9 ps (FF)
     -
     -
     - setup +44.3 ps (func SS), +771.2 ps (shift SS); hold +6.5 ps (FF, both modes)
   * - flat, across the slice boundary
     - +79 ps (top to slice), +101 ps (slice to top)
     -
     -
     - +95.7 ps (top to slice), +119.0 ps (slice to top)
   * - top clock latency at SS, port flops' spread
     -
     -
     - about 650 ps
     - 656.4 ps mean, port flops 15.1 ps below and 11.4 ps above
   * - b0 request-to-grant slack
     -
     -
     - +213.4 ps
     - +178.6 ps (needs 150)
