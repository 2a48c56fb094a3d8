First routed layouts and sign-off runs
======================================

Runs 12 to 17 took both levels from the placed netlists through the clock
tree, routing and GDS for the first time, and ran the sign-off command on
the slice three times and on the top once. Figures are from the flow's own reports (SS, extracted
wires) unless a line names the sign-off run.

Slice, run 12: first route
--------------------------

The slice routed in about two minutes on eight threads, with one router
marker left and setup missed at the bank's input queue::

    u_bank.u_inq.count[2]$_SDFF_PP0_/D                     -20.0 (VIOLATED)
    u_bank.u_inq.g_entry[0].u_gate.u_icg/ENA               -13.9 (VIOLATED)
    violation type: Metal Spacing  net:_12311_ inst:u_bank.u_data.u_ram  on Layer M4

Hold repair added 7,962 buffers after the tree and 811 more on the routed
wires, and the routed utilization was 59%. Sign-off run 1 on this layout
failed ten checks. Those that pointed at the design or the flow:

- ``gatesim``, ``power``, ``ir``: every gate-level test of the final netlist
  timed out with nothing tested. The flow had taken the SRAMs' clock pins
  off before the tree and joined each to its nearest leaf, and three of the
  nearest leaves were behind clock gates. ``equiv`` and ``rtl`` showed the
  same three SRAM clock pins.
- ``slack``: setup -10.9 ps from ``bi_valid`` (above); hold in shift
  -71.3 ps from ``scan_in[0]``, a path the flow did not time because the
  functional constraints hold the scan inputs.
- ``electrical``: 293 ports met logic without a buffer.
- ``structure``: ``sts_spill_seen`` is constant in a0 and ``bi_ref[2:0]``
  are unread (references are 8-byte aligned); both are now listed with
  their reasons.
- ``routing``: the M4 marker above.

DRC, LVS, the grid, crossings, clocks (port skew), coverage and mutants
passed.

Fixes
-----

- The SRAM clock pins now go to the nearest leaf with no gate between it
  and the clock port.
- The scan chains are reordered after the tree so that the flops of one
  leaf sit together in their chain (613 leaf changes in 12,538 links where
  about 12,000 links crossed leaves before); delay cells are allowed for hold
  repair behind the tree; the flow times the scan inputs. Hold buffers fell
  from 8,773 to about 1,770.
- The bank's input queue loads its entries by an enable and picks the next
  count from two precomputed values (RTL commit 70c9e53).
- Every switching port gets a buffer in global placement.
- SRAMs in a column stand a halo apart; the M4 marker sat where the data
  SRAM touched the stack SRAM above it.

Slice, run 14 and sign-off run 2
--------------------------------

With those fixes the slice met setup in the flow (+5.2 ps) with no router
marker. Sign-off run 2 failed two checks, and passed the other 25, DRC,
LVS, gate-level simulation, power and static drop included:

=====================  ==============================================
check                  result
=====================  ==============================================
slack                  pass: setup +15.1 ps (SS), hold +9.2 ps (FF)
clocks                 fail: clock pin slew 64.9 ps at TT (limit 60)
                       at 8 of 12,538 pins; port skew 16.7 ps (SS)
electrical             fail: 4 ports without a buffer (``mwb_tag[1]``,
                       ``mwb_tag[3]``, ``scan_out[0]``, ``scan_out[1]``)
ir                     pass: 0.18% VDD, 0.18% VSS (limit 1.0%)
power                  29.8 mW on the workload at TT (21.3 mW SRAMs)
utilisation            55.7% of the core
=====================  ==============================================

The port buffers of ``mwb_tag[1]`` and ``[3]`` had been taken out by setup
repair, and the scan output gates are added after the port buffers. Repairs
now keep every buffer and each scan output gate has its own. The tree aims
at 40 ps of slew instead of 50. The outline grows from 101.52 um to
106.704 um wide so that the routed slice holds 53% of its core (53.1% in a
trial build, setup +10.8 ps, no marker).

Slice, run 16 and sign-off run 3
--------------------------------

With the 40 ps slew aim, the kept port buffers and the wider outline the
slice routed with setup +9.3 ps in the flow's report, no router marker and
53.2% of its core in cells, taps and SRAMs. Sign-off run 3 gave SIGNOFF
PASS, all 27 checks that apply::

    figures: synth_cells=33875 die_area_um2=20513 core_area_um2=19872 cell_area_um2=7672.9
    wire_length_um=3.2955e+05 power_mw=30.174 period_ns=1 setup_slack_ns=0.017171
    hold_slack_ns=0.006449 timed_endpoints=51084 exceptions=5 excepted_endpoints=0
    SIGNOFF PASS mte_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are recorded in ``runs/signoff.csv``.

Top, runs 15 and 17
-------------------

The first top with the routed slice's views overflowed in global routing::

    [WARNING GRT-1285] 4175 nets must cross the edge of the area from (461.1, 0.0)
    to (561.5, 39.3) um, but at these settings the router counts 4044 tracks across it

The strip under the middle slices carries the read broadcast, the write
gather, the crossbar and the request buses at once. At 56.16 um instead of
38.88 um the strip routed with no router violation. Run 17 (flow da99ca6,
the slice of run 16) met setup in the flow's report (+11.8 ps between
registers; a lockup latch borrows 23 ps and reads 0.0).

The tree builder placed the slices' clock pins early by their insertion
delay, as planned. At SS the top's 11,189 registers have a mean latency of
655.3 ps (port registers within 15 ps below and 10 ps above it), the
slices' pins see the clock at 397 to 432 ps and the slice adds 254 ps, so
the slices' flops sit at about 650 to 686 ps; flat timing puts the slices'
mean 13.7 ps after the top's. At FF: 417.9 ps at the top, 418 to 454 ps in
the slices. The latency is above the 500 ps that the plan aims at; the
clock enters at the west edge and the eastern slices' pins are 800 um away.

Top sign-off run 1
------------------

The run took over three hours, most of it in DRC over more than 200
windows of the top's GDS; its DRC, clock, constraint, routing and levels
checks had not finished when this record was written.

The top's first sign-off run (flow da99ca6) passed lock, size, structure
(once the constant AXI fields and ignored inputs were listed), design,
bench, coverage, mutants, equiv, rtl, placement, grid, LVS, power,
parasitics and corners, and failed these::

    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: ... %Error: mte_bank.sv:520: Assertion failed in mte_top_tb.dut.u_u_slice0.u_bank
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1422 crossings with no [[crossing]] entry: presetn (asynchronous) to
            u_rst_apb.release_stage[1] (pclk), rst_n (asynchronous) to u_apb.u_core_flag.release_stage[1] (pclk),
            rst_n (asynchronous) to u_xbar.xo_credit[7] (clk) and 17 more
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 30 pins over; worst load_slew20788/A 0.3263 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
    FAIL  slack        39 of 42 items passed
            fail recovery/shift/SS: -5.2205 ns (at least 0), rst_n to u_apb.u_core_flag.release_stage[1]$_DFF_PN0_/RESETN
            fail setup/shift/SS: -5.577 ns (at least 0), rst_n to u_apb.prdata[2]$_DFFE_PP_/D
            fail hold/shift/FF: -0.007429 ns (at least 0), scan_in[0] to u_slice0/scan_in[0]

and later in the run::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.1953 % (at most 1.9), 15.4 mV at u_slice3 (417.72, 152.28)
            fail drop/VSS: 2.3149 % (at most 1.9), 16.2 mV at u_slice6 (768.744, 152.281)

Setup at SS in the functional mode passed, as did hold at FF and every
check at TT. The causes and what follows:

- gatesim: the slices are simulated as RTL at the top, and their flops,
  like the top's, start at random. A slice's registered reset can read 1 at
  the first edge, before the power-up reset reaches it, and the bank's
  invariant checks fire on the random state. The top bench now turns the
  design's assertions on once the power-up reset has been held for 30
  cycles.
- gatesim, once more: with the assertions held until the reset has reached
  every flop (``--only gatesim``), every run still fails from a random or
  all-ones start, with bitmap lines read as 0 where marks were expected or
  with the watchdog. The top's RTL bench fails the same way under Verilator
  with ``+verilator+rand+reset+2`` (test ``registers``: 176 lines) and
  passes from a zero start, so the fault is a register or a bench variable
  that the power-up reset leaves as it was; it is not found yet.
- crossings: most entries were missing from the configuration (the APB
  synchronizers, the qualified APB fields, both reset synchronizers, the
  slices' spill flag, a tie in a0); they are listed now. The rest is real:
  synthesis folded the core reset synchronizer's test bypass
  (``test_mode ? rst_async_n : assert_stage[1]``) into an OA222 in
  consensus form, ``(~tm | ~r) & (tm | ~a) & (~r | ~a)``, whose output with
  ``test_mode`` at 0 is ``~a`` alone, but whose ``rst_n`` input is not
  blocked by the constant, so the search sees the raw reset reach every
  register behind that net (1,329). The bypass needs to stay a
  multiplexer.
- electrical: held by case analysis, the scan enable gave the flow's timer
  no slew, so its tree was never repaired for slew; 30 of its pins reach
  326 ps against 320. The top's flow now frees ``scan_en`` and
  ``test_mode`` and keeps 10% of every slew limit in hand (trial build:
  224 ps). Freed, ``scan_out[0]`` gets its port buffer too.
- slack in shift: the core reset's path into the APB side was held to the
  1 ns clk-to-pclk bound counted after its own 5 ns input budget. The shift
  constraints now give it one core period after that budget.
- ir: the top's M6 straps (0.288 um at 8.64 um) and M7 straps (0.544 um
  at 17.28 um) carry the slices' current from the top's M7 pins, and the
  drop is worst over the middle slices; the grid over the slices needs
  widening.
- hold in shift at FF: the functional constraints, which the flow times,
  give the top's scan inputs no input window, so the flow repaired no hold
  on them; 7.4 ps are missing at a slice's scan input.

Flat timing (own script, on the sign-off command's final netlists and
parasitics of run 16 and this run) met every path between registers:
setup +27.3 ps (functional, SS) and +785.9 ps (shift, SS), hold +9.9 ps at
FF in both modes; the worst paths across the slice boundary had +79 ps
(top to slice) and +101 ps (slice to top) of setup slack. With the port
paths included it read -15.8 ps in the functional mode at SS, because read
flat the port budgets count from the mean arrival at every flop, the
slices' included (686.8 ps), where the specification counts from the top's
registers (674.5 ps).
