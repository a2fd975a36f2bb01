=========================================
Warwickite-RCA specification
=========================================

1. Design
=========

Warwickite-RCA is the receive chain-count adaptation engine of a
four-antenna Wi-Fi 7 client. It is one flat ASAP7 hard macro, ``rca``,
clocked at 1.12 GHz (893 ps) at SS, 0.63 V, 100 C. On each packet the
block measures the four receive chains over the two symbols of the legacy
long training field (L-LTF), corrects a stored whitened 4x2 channel with
those measurements, predicts the rate of all 11 subsets of two or more
chains, and drives the chain mask that the RF power controller applies to
the next packet.

The block has one level, no hardened partition and no power domain. It
contains about 50,000 standard cells and seven SRAM macros. The number of
hypothesis lanes is the parameter ``LANES``. The design is synthesized at
``LANES`` = 4 first and then fixed at 4 or 6, whichever brings the cell
count nearer 50,000, because five lanes need as many passes as four.

The port and register descriptions that verification needs are in the
Warwickite-RCA interface specification. This document gives the function,
the arithmetic, the timing budget and the physical plan.

2. Normal operation
===================

A packet is handled in the following order.

1. The controller asserts ``pkt_start`` with the mask of awake chains on
   ``pkt_chains``. The core takes its configuration for this packet at
   that moment.
2. The FFT streams the 512 tones of L-LTF symbol 1 and then the 512 tones
   of symbol 2, one tone of all four chains per beat. Symbol 1 is held in
   the L-LTF buffer.
3. While symbol 2 arrives, the estimator forms, per awake chain and 20 MHz
   subchannel, the signal-plus-noise and noise energies, and from them an
   SNR estimate.
4. After the last tone the estimator commits the packet's estimates and
   computes a power correction factor for each chain and subchannel.
5. The front end reads the 1,024 tone groups of the channel store once per
   pass, applies the factors, and broadcasts the 2x2 Gram terms of all
   four chains to the lanes. Each lane evaluates one chain subset per pass
   and accumulates its one-stream and two-stream rates.
6. After the last pass the decision unit maps every subset to an MCS,
   selects the subset with the fewest chains whose rate lies within the
   programmed margin of the best, and drives the decision port.

Meanwhile the channel estimator outside the block refreshes the channel
store through the store write port. A write always wins over a read of the
front end.

3. Units and data flow
======================

Each unit is a module of its own. The table below lists the units in data
flow order, from the west edge to the south edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Estimator
     - ``rca_estimator``
     - clk
     - FFT and strobe port registers, L-LTF buffer control, energies,
       log2, estimates, baselines, correction factors
   * - L-LTF buffer
     - ``rca_sram_256x64`` (3)
     - clk
     - Symbol 1, two tones (192 bits) per address across the three macros
   * - Channel store
     - ``rca_store``, ``rca_sram_256x128`` (4)
     - clk
     - 1,024 tone groups of 128 bits, write port registers, bank
       arbitration, refresh tracking
   * - Gram front end
     - ``rca_gram``
     - clk
     - Pass and tone-group counters, store reads, correction, Gram terms,
       broadcast register
   * - Hypothesis lane
     - ``rca_lane`` (``LANES``)
     - clk
     - Subset sums, determinant, three log2 lookups, capped rates,
       accumulators
   * - Decision
     - ``rca_decision``
     - clk
     - MCS mapping, margin rule, forced wake, packet counter, decision
       port registers
   * - Sequencer
     - ``rca_sequencer``
     - clk
     - Packet state, abandon handling, configuration capture, status
       counters
   * - Register file
     - ``rca_ahb``
     - hclk
     - 32-bit AHB-Lite slave, configuration and status registers
   * - Crossings
     - ``rca_handshake`` (2)
     - both
     - Configuration to clk and status to hclk, toggle handshakes over
       held data
   * - Wrappers
     - ``rca_clock_gate``, ``rca_sync``, ``rca_reset_sync``,
       ``rca_sram_256x64``, ``rca_sram_256x128``
     -
     - The only modules that contain kit cells or macros

The shared constants and tables are in ``rca_pkg``, and ``rca_log2`` is
the log2 unit that the estimator and the lanes use.

4. Arithmetic
=============

Every width, rounding point and table below is normative. The reference
model and the RTL agree bit for bit.

4.1 Rounding and saturation
---------------------------

A right shift by k bits with rounding is written rshr(v, k). For k >= 1 it
is floor((v + 2^(k-1)) / 2^k), which rounds half up for both signs, and
rshr(v, 0) = v. Every narrowing of a result rounds this way and then
saturates to the range of its format. Sums that cannot overflow their
stated width are not narrowed.

4.2 log2
--------

``rca_log2`` maps an unsigned integer x to L(x), unsigned Q5.6.

- L(0) = L(1) = 0.
- Otherwise let k be the index of the leading one of x.
- For k <= 6 the fraction is exact: f = (x - 2^k) * 2^(6-k).
- For k > 6, f = rshr(x - 2^k, k - 6). When f = 64, k becomes k + 1 and
  f becomes 0.
- L(x) = 64 k + T[f].

The table T holds T[f] = floor(64 log2(1 + f/64) + 1/2). Its 64 entries,
for f = 0 to 63, are::

    0  1  3  4  6  7  8 10 11 12 13 15 16 17 18 19
   21 22 23 24 25 26 27 28 29 30 31 32 34 35 35 36
   37 38 39 40 41 42 43 44 45 46 47 47 48 49 50 51
   52 52 53 54 55 56 56 57 58 59 60 60 61 62 63 63

The table below gives the width of each log2 unit and the largest L that
its inputs reach. No unit saturates for any legal input.

.. list-table::
   :header-rows: 1

   * - Unit
     - Input
     - Result
     - Largest L
   * - Estimator, L(P) and L(N)
     - 32 bits, at most 2^31
     - 11 bits
     - 1,984
   * - Lane, la and lb
     - 23 bits, below 2^23
     - 11 bits
     - 1,472
   * - Lane, ld
     - 47 bits, below 2^46 + 2^25
     - 12 bits
     - 2,944

4.3 Estimator
-------------

Each beat carries one tone of all four chains, with 12-bit signed I and Q.
For tone t of chain c, x1 is the symbol 1 sample and x2 the symbol 2
sample. The estimator forms the 13-bit sum u = x1 + x2 and difference
v = x1 - x2, separately for I and Q. Tone t belongs to subchannel
s = floor(t / 64), so each of the eight subchannels has 64 tones.

Over the 64 tones of subchannel s, for each awake chain:

- S = sum of (uI^2 + uQ^2), the signal-plus-noise energy (34 bits).
- N = sum of (vI^2 + vQ^2), the noise energy (34 bits).
- P = max(0, S - N), the signal energy.
- e = L(P) - L(N), the SNR estimate, signed 12 bits (log2 of a power
  ratio in Q5.6).
- The chain is measured in s when P > 0 and e >= ``meas_thr``.

Subchannel s is occupied when at least one awake chain is measured in it.
Occupancy is decided from all awake chains together, so that a chain which
has faded is not mistaken for an empty subchannel.

4.4 Estimates, baselines and factors
------------------------------------

For each chain c and subchannel s the estimator keeps three records.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - Current
     - est (12 bits), kind (none, measured, faded)
     - The latest estimate of the chain in the subchannel
   * - Saved
     - est, kind (none, measured, faded)
     - The current record and this packet's result, taken at the last
       decision
   * - Baseline
     - est, valid
     - The estimate that describes the data now in the channel store

When a packet is committed (section 6), each current record is updated
from the packet's result:

- Chain awake and measured: est = e, kind = measured.
- Chain awake, not measured, subchannel occupied: kind = faded, est kept.
- Chain gated, or subchannel not occupied: unchanged. A gated chain keeps
  its last estimate, and a 20 MHz or punctured packet leaves the other
  subchannels as they were.

The packet's result for (c, s) is measured, faded or none, by the same
three cases. At each decision the saved record of every (c, s) takes the
current est and the packet's result as its kind.

A refresh of the channel store is a run of store writes with rising
addresses. An accepted write starts a refresh when it is the first
accepted write since the core reset, or when its address is lower than
the address of the previous accepted write. A repeated address does not
start a refresh. At the start of each
refresh every baseline is updated from its saved record:

- Saved kind measured: baseline est = saved est, valid = 1.
- Saved kind faded: valid = 0.
- Saved kind none: unchanged. The chain was gated or the subchannel was
  empty in the decided packet, and the channel estimator rewrites the
  rows of that chain and subchannel unchanged from the store.

The saved kind then returns to none, so that a second refresh without a
new decision leaves the baselines alone. A refresh that starts while a
packet's factor codes are being formed updates the baselines once every
code is formed, so that all factors of one packet rest on one set of
baselines. This rule attaches the baseline
of the packet that the refresh was computed from, even when the refresh
spans a later packet's decision. A core reset clears the current kind,
the saved kind and every baseline valid bit.

The correction factor of (c, s) is an 8-bit code F.

- Current kind faded: F = 0, a factor of zero.
- Current kind measured and baseline valid:
  F = 65 + clamp(rshr(est - baseline est, 2), -64, 64).
- Otherwise: F = 65, a factor of exactly 1.0.

Code F from 1 to 129 stands for the power factor 2^((F - 65) / 16), which
covers 1/16 to 16 in steps of 1/16 octave. Codes 130 to 255 are never
produced.

4.5 Gram terms
--------------

Each channel store word holds one tone group of the whitened 4x2 channel.
Chain c occupies bits 32c+31 to 32c, with h1 I, h1 Q, h2 I and h2 Q as
signed 8-bit fields from the top down. The noise is whitened to one, so
one LSB of h is the noise amplitude. Tone group g lies in subchannel
floor(g / 128).

For each chain the front end forms the raw terms:

- t11 = h1I^2 + h1Q^2 (unsigned, at most 32,768)
- t22 = h2I^2 + h2Q^2
- tre = h1I h2I + h1Q h2Q (signed), the real part of conj(h1) h2
- tim = h1I h2Q - h1Q h2I (signed), the imaginary part

With F the chain's factor code for the tone group's subchannel, F = 0
makes all four products of the chain zero. Otherwise let d = F - 65,
q = floor(d/16) (-4 to 4), r = d - 16q (0 to 15) and b = 7 - q (3 to 11).
The mantissa table M[r] = floor(128 * 2^(r/16) + 1/2) holds::

   128 134 140 146 152 159 166 173 181 189 197 206 215 225 235 245

Each raw term t of the chain gives the product p = t M[r], which stands for
the corrected term p / 2^b.

The Gram terms of one tone group share one exponent E, from 0 to 5, which
is the smallest value for which every term g = rshr(p, b + E) of all four
chains fits its format: g11 and g22 unsigned 16 bits, gre and gim signed
16 bits. An exponent of 5 always fits. The corrected term is then g 2^E.
Because the four chains share E, the lanes' sums keep one scale, so a
strong chain never loses its absolute power against a weak one, and a
rank-one channel stays rank one. The terms are never saturated. The
exponent replaces saturation here because a 16-bit term saturated alone,
or shifted per chain, changes the ratios that the lanes rely on.

The broadcast word holds, for chain c, g11, g22, gre and gim at bits
64c+63 to 64c, from the top down (256 bits for four chains), and the
3-bit exponent E travels beside it.

4.6 Hypothesis lanes
--------------------

The 11 subsets are numbered with the six pairs first, then the four
triples, then all four chains, so that a lower index never has more
chains. The table below gives the chains of each subset.

.. list-table::
   :header-rows: 1

   * - Index
     - Chains
     - Index
     - Chains
   * - 0
     - 0, 1
     - 6
     - 0, 1, 2
   * - 1
     - 0, 2
     - 7
     - 0, 1, 3
   * - 2
     - 0, 3
     - 8
     - 0, 2, 3
   * - 3
     - 1, 2
     - 9
     - 1, 2, 3
   * - 4
     - 1, 3
     - 10
     - 0, 1, 2, 3
   * - 5
     - 2, 3
     -
     -

There are ceil(11 / ``LANES``) passes. In pass p (from 0), lane l
evaluates subset p ``LANES`` + l. A lane without a subset in the last pass
is clock-gated.

For each tone group a lane sums the Gram terms of its subset's chains:
A = sum of g11 and B = sum of g22 (unsigned 18 bits), C = sum of gre and
D = sum of gim (signed 18 bits). With the tone group's exponent E it then
forms:

- det = 1 + 2^E (A + B) + 2^(2E) max(0, A B - C^2 - D^2) (unsigned,
  47 bits, below 2^46 + 2^25). The clamp is needed because the Gram terms are rounded one by
  one, so a rank-one channel can give a slightly negative A B - C^2 - D^2.
- la = L(1 + 2^E A), lb = L(1 + 2^E B), ld = L(det).
- r1 = min(la, ``rate_cap``), the one-stream rate.
- r2a = min(max(0, ld - lb), ``rate_cap``) and
  r2b = min(max(0, ld - la), ``rate_cap``), the rates of the two MMSE
  streams.

Because no log saturates (section 4.2), ld - lb is the log2 of
det / (1 + 2^E B) and ld - la the log2 of det / (1 + 2^E A), which are
1 + SINR of the two streams, to the rounding of the two logs. Every capped
rate is therefore the capped log2(1 + SINR) for every ``rate_cap`` from 0
to 2,047.

Over the 1,024 tone groups of the pass the lane accumulates
sum1 = sum of r1 and sum2 = sum of (r2a + r2b), each 22 bits unsigned.
The largest possible sums, 1,024 x 2,047 and 1,024 x 4,094, fit without
saturation.

4.7 Decision
------------

The decision unit maps the sums of each subset k to an MCS through two
tables of 14 thresholds, ``thr1`` and ``thr2`` (16 bits each). The data
rate of MCS m is counted in twelfths of a bit per subcarrier and stream,
from the standard's modulation and coding, as the table below gives.

.. list-table::
   :header-rows: 1

   * - MCS
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Rate (1/12 bit)
     - 6
     - 12
     - 18
     - 24
     - 36
     - 48
     - 54
     - 60
     - 72
     - 80
     - 90
     - 100
     - 108
     - 120

For subset k:

- The one-stream MCS m1 is the largest m with sum1 >= 64 ``thr1[m]``.
  Its rate is R1 = rate(m1), or 0 when no m qualifies.
- The two-stream MCS m2 is the largest m with sum2 >= 128 ``thr2[m]``,
  so that the mean of the two streams is compared. Its rate is
  R2 = 2 rate(m2), or 0 when no m qualifies.
- When R2 > R1 the subset carries two streams at m2 with rate R2.
  Otherwise it carries one stream at m1 with rate R1 (MCS 0 when
  neither qualifies).

Let R* be the largest subset rate. The candidates are the subsets with a
rate above zero and rate + ``margin`` >= R*. The chosen subset is the
candidate with the fewest chains; ties go to the higher rate, then to
fewer streams, then to the lower subset index.

The decision is a forced wake when any of the following holds:

- it is the first decision after a core reset;
- the packet counter has expired: ``wake_period`` is not 0 and
  count + 1 >= ``wake_period``;
- a store write was accepted during the packet's passes, since the
  hypotheses then rest on a mixed channel;
- the channel store is not yet complete since the core reset (below);
- R* is 0, so no subset is usable.

A forced wake drives all four chains, with the MCS and stream count of
subset 10, and sets ``dec_wake``. Otherwise the decision drives the chosen
subset, its MCS and its stream count. The 8-bit packet counter clears on
every decision that drives all four chains and otherwise counts up,
saturating at 255. A core reset clears it.

The store is complete once all 1,024 tone groups have been written in
ascending order since the core reset. Completeness is sampled at the
packet's first store read, so a store completed later in the passes
still forces the wake (a write during the passes forces it anyway). A
write that completes the store counts for a packet when it is accepted
before the packet's ``fft_tlast`` beat, not when it is accepted 32 or more
cycles after it, and either in between. The store keeps a fill count that a
core reset clears; an accepted write whose address equals the fill count
raises it by one, and the store is complete when it reaches 1,024. A
refresh that starts at address 0 and runs to 1,023 completes it. Until
then every decision is a forced wake, because the store may hold data
from before the reset or random data from power-up.

From release 1.2.1 the decision unit also records why a decision is a
forced wake. The status field ``LAST.WAKE_CAUSE`` (Warwickite-RCA interface
specification, section 5.4) has one bit for each condition of the list
above, in the same order, and is loaded with the other fields of ``LAST``
from the same decision. The first-decision flag and the packet counter
clear on the wake that they cause, so the field takes them as they were
before that decision.

5. Channel store and the stall
==============================

The store holds tone groups 0 to 255, 256 to 511, 512 to 767 and 768 to
1,023 in banks 0 to 3, one 256x128 macro each. A write is registered at
the port (cycle W0) and written into its bank in the next cycle (W1). It
always wins. When the write in W1 takes the bank of the front end's next
read, that read is not issued, the tone-group counter holds, and a bubble
(valid low) enters the pipeline in its place. The bubble travels with the
broadcast word, so every lane skips that cycle, since all lanes sit at the
same pipeline depth. No unit downstream can push back, so there is no skid
buffer, and the stall needs no net wider than the bank compare and the
counter enable next to the store.

A read returns every write that was accepted at the port at least two
cycles earlier. Writes during the passes change the data of tone groups
that are read later, and such a decision is a forced wake.

Each bank's clock passes its own clock gate (``u_cg_bank_0`` to
``u_cg_bank_3``, ``rca_clock_gate`` with its test enable on ``scan_en``).
The gate's enable is the bank's chip enable of the same cycle, or the
core reset, so a bank sees a clock edge exactly in the cycles in which it
is read or written, and every edge in reset. The enable is the one that
the macro samples at the same edge, a combination of the W1 write and the
issued read, and the gate's latch takes it while the clock is low. An
enable taken one cycle early from the tone-group counter would still be
shut in the cycle of ``passes_start`` and drop bank 0's first read of
every packet. The write still always wins, and the stall still acts in
the same cycle in the front end and every lane. The gates change no
result: the macro ignores an edge with its chip enable low.

6. Packet sequence and latency
==============================

6.1 Packet states
-----------------

The sequencer has the states idle, symbol 1, symbol 2, estimate, passes
and decide. An accepted ``pkt_start`` begins symbol 1 from any state but
decide; in every state but idle and decide it first abandons the packet
in progress. ``pkt_abort`` abandons the packet in progress and returns to
idle. An abandoned packet makes no decision and is counted. A framing
error (section 6.2) also abandons the packet, returns to idle, and is
counted both as a framing error and as abandoned.

The estimates are committed at the end of the estimate state, all at
once. A packet abandoned before that leaves every record unchanged; one
abandoned later keeps its committed estimates.

6.2 Framing
-----------

Beats 0 to 511 of a packet are the tones of symbol 1 and beats 512 to
1,023 those of symbol 2, in tone order. The beat accepted in the cycle of
``pkt_start`` is beat 0. ``fft_tlast`` must be high on beat 1,023 and low
on every other beat; otherwise the packet is abandoned as a framing
error. Beats accepted while no packet is receiving its symbols, that is in
idle, estimate, passes or decide, are counted as stray and otherwise
ignored; the packet in progress is kept. If ``fft_tvalid`` is low in the
cycle of ``pkt_start``, beat 0 is the next accepted beat.

6.3 Latency budget
------------------

The decision must follow the last training tone within
ceil(11 / ``LANES``) x 1,024 + 96 cycles without write contention, which
is 3,168 cycles (2.83 us) at ``LANES`` = 4 and 2,144 at 6. The first pass
starts when the factors of subchannel 7 are ready, and the hypotheses of
earlier passes are mapped during later passes. The testbench fails any
decision later than the bound of the ``LANES`` that is built. The table
below shares out the 96 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (cycles)
   * - Stream port register to last subchannel energies
     - 6
   * - log2, SNR change and factor of the last subchannel
     - 16
   * - Front end, read to broadcast register
     - 8
   * - Lane, input register to accumulator
     - 16
   * - Pass-end snapshot
     - 2
   * - Decision of the last pass's hypotheses and selection
     - 20
   * - Decision port register
     - 2
   * - Reserve
     - 26

The latency is measured from the cycle in which the ``fft_tlast`` beat is
accepted to the cycle in which ``dec_valid`` is high. Without write
contention every packet has the same latency. A write that takes the bank
being read adds one cycle each. These cycles are counted in the
status register ``CNT_B``, and the figure reported by the testbench
subtracts them.

7. Clocks, modes and resets
===========================

7.1 Clocks and modes
--------------------

The core clock ``clk`` runs at 893 ps and the fabric clock ``hclk`` at
2.5 ns. They are asynchronous to each other, and only the two handshakes
and the readiness synchronizer cross between them. The two modes are
``func`` and ``shift``. In ``func``, ``scan_en`` is held at 0, which also
times broadside capture. In ``shift``, both clocks run at 10 ns and
``scan_en`` is timed. Every input reaches a register in its first cycle,
every output comes from a register, and no path runs from an input to an
output without a register. The AHB-Lite slave decodes the address phase
into its data-phase registers within that first cycle, so it needs no
wait state.

7.2 Resets
----------

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Each raw
reset drives only a two-stage synchronizer (``rca_reset_sync``), which
asserts and releases the domain's reset on its own clock. Every
flip-flop uses a synchronous reset, because ASAP7 scan flops have no
reset pin. Every clock gate is held open while its domain's reset is
asserted, so that gated registers see the reset.

The shortest reset pulse is 4 cycles of the domain's clock, with the
clock running. The domain's reset then lasts at least 2 cycles, and it
ends 2 to 3 cycles after the raw reset rises.

At power-up the state of both domains is unknown, so both resets must be
low together, with both clocks running, for at least 8 ``hclk`` cycles
(20 ns). The handshake
registers of each domain are then known before the other side leaves
its reset. The 4-cycle pulse of a single domain applies once the other
domain is running out of reset.

A core reset alone returns the clk domain to idle, clears the estimates,
valid bits, packet counter, fill count and status counters, marks the
next decision as the first, and asks for a fresh configuration transfer
when it ends. A store write accepted in the cycles before the core reset
takes hold may not reach its bank. The core is ready once it is out of reset and holds a
configuration. Until then ``fft_tready`` and ``store_ready`` are low, and
beats, strobes and store writes are not accepted.

A fabric reset alone returns the registers to their defaults, clears the
status registers, and pushes the defaults to the core as a configuration
transfer. The core keeps running and takes the defaults at its next
``pkt_start``.

7.3 Crossings
-------------

Both crossings are toggle handshakes over held data. The source loads its
held data register and then toggles its request; the destination
synchronizes the request in two stages, captures the held data when the
toggle arrives, and toggles its acknowledge back. The held data registers
of both handshakes have no reset and load only with their request
toggle, so a reset on one side never tears the word that the other side
captures. Each held data register is clocked through its own clock gate
(``u_cg_held``), opened by the load alone. Unlike the other gates it is
not held open in reset, so that a reset never changes a word that is
being captured. Each handshake resets each half with its own domain and
recovers by at most one extra transfer. The source loads its held data
only while its synchronized acknowledge equals its request. The
synchronizer stages have no reset, so after a reset of the source alone
they still show the destination's true acknowledge, and the source waits
for the answer to its changed request before it loads new data. A source
reset can also take back a request that is still on its way, so after
its own reset the source waits a settling time before its first load:
16 ``clk`` cycles on the status side and 6 ``hclk`` cycles on the
configuration side. At the clock ratios of both modes that is longer
than the destination needs to capture and answer a request.

The configuration handshake carries the configuration registers from
hclk to clk. A transfer is sent after a write of ``CTRL.COMMIT``, after
a fabric reset, and whenever the synchronized core readiness shows that
the core holds no configuration. The status handshake sends the status
word from clk to hclk whenever it is idle, so the status registers show a
change of the core's status at most 8 ``clk`` plus 12 ``hclk`` cycles
after it.

8. Floorplan
============

The outline is an L in a 2:1 bounding box (width twice the height). The
north-east quarter is left for the channel estimator. The die is the
bounding box, the quarter carries no rows, a hard placement blockage and
routing blockages on M1 to M7, and the hand-off LEF states the L.
Utilization is 53% of the L at the start, counting the cells after the
scan swap and the macros. The size follows from the synthesized area
(section 8.1).

The table below gives the macros and their places.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Place
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 3
     - Column near the west edge with gaps of at most 4 um, pins (left
       edge, M4) facing the stream port registers
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - Two facing pairs (MY, R0) in the north-east of the west half,
       next to the notch

A 256x128 macro is taller than a quarter, so the store stands in the west
half and its read bus turns the corner of the L. If the box comes out
under 136 um high, one L-LTF macro moves beside the column. A strip of 8
to 10 um between the store and the notch edge holds the store write port
registers, because the back of the eastern macro has no pins. The front
end sits at the inner corner. The lanes form one row along the whole
south band, under the store and through the south-east arm, with the
front end in the middle of the row, so that the arm alone is not
over-full. The decision unit lies by the south edge near the inner
corner, and the register file in the south-west corner.

The store write pins are split over both notch edges next to the inner
corner: ``store_wr_valid``, ``store_ready``, the address and data bits
63 to 0 on the notch's west edge, and data bits 127 to 64 on its south
edge. The FFT stream and packet strobes are on the west edge, the decision
port, AHB-Lite, resets and scan on the south edge, and ``clk`` on the
south edge below the inner corner.

8.1 Size
--------

The L is three quarters of the box, so the box area is
(cell area after the scan swap + 7,725 um2 of macros) / 0.53 / 0.75. The
first synthesis gives the real figure, recorded in the run table. The hold
buffers that the SRAM inputs and scan shift need come out of the free
area.

8.2 Frozen outline
------------------

The synthesized netlist of the frozen RTL (9,744.1 um2 of cells, 1,016.8
um2 more after the scan swap, and the macros) gives the outline below,
which stays fixed from the RTL freeze on.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die, the bounding box
     - 308.88 x 154.44 um (47,703.4 um2)
   * - North-east quarter, cut out
     - 154.44 x 77.22 um
   * - L of the die
     - 35,777.5 um2
   * - Core box, 1.08 um inside the die
     - 306.72 x 152.28 um (46,707.3 um2)
   * - L of the core, with rows
     - 35,030.5 um2

The six-lane derivative ``rca6`` (release 1.3) has an outline of its own,
sized by the same rule from its first netlist (11,135.1 um2 of cells,
1,133.8 um2 more after the scan swap of 15,553 flops, and the same
macros) and frozen from then on. Its lanes stand three on each side of
the front end, the three eastern ones through the arm, and every other
place is as above.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die, the bounding box
     - 320.76 x 160.38 um (51,443.5 um2)
   * - North-east quarter, cut out
     - 160.38 x 80.19 um
   * - L of the die
     - 38,582.6 um2
   * - Core box, 1.08 um inside the die
     - 318.60 x 158.22 um (50,408.9 um2)
   * - L of the core, with rows
     - 37,806.7 um2

8.3 Spare cells
---------------

From release 1.2 the layout holds spare cells for changes in metal alone
(the metal-only change page, ``doc/changes.rst``). They are placed after
global placement and the scan stitch, on a grid of 10 by 6 cells over the
die (30.89 x 25.74 um), one group as near each grid cell's centre as the
rows allow, and none in the north-east quarter, in a macro's keep-out, in
a store pin channel or in the strip under the store. A group goes only
where the rows within 5 um of it are at most 75% full.

A group is 24 RVT cells: three inverters, two buffers, two NAND2, two
NOR2, an AO21 and an AO22, an OA21, an XOR2, two AO22 used as
multiplexers (with a group inverter for the select), four of the design's
scan flip-flops, and five tie cells. Every input is tied through a tie
cell of at most 16 loads, outputs are open, and every cell but the flops
and every tie net is ``dont_touch``. The flops carry their clock, scan
enable and scan input tied low, on no chain and outside the ``scan_en``
tree. A cell is named ``spare_<column>_<row>_<kind><index>``, after its
grid cell. The decision unit gets a second group in each of its two
fullest grid cells, and the status crossing's held word (whose fullest
grid cell also holds the east half of the destination copy) and the
register file one each. Release 1.2 has 936 spare cells in 39 groups,
1.4% of the synthesized cells.

Two kinds of place are closed to detailed placement by hard blockages
over their rows: the store pin channels, which are opened again for the
repair buffers of the banks' pins, and the top 8 um of the strip east of
the store, the point of the L farthest from the chip's M8 lines, which
stays closed.

8.4 Timing margins of the layout
--------------------------------

After detailed routing the layout extracts the routes as sign-off does
and repairs setup to 25 ps of slack at SS and hold to 20 ps at FF, with
the constraints read again so that the port budgets follow the routed
tree. The setup margin is the release's goal of 20 ps at SS in sign-off,
plus 3 ps by which the flow's timing may differ from sign-off's, plus
2 ps for the routes that the repair changes after its own reading. A
later change in metal alone spends from the 20 ps.

9. Clock tree, scan, power and layers
=====================================

9.1 Clock tree
--------------

Each clock has one tree from its pin on the south edge (``clk`` at
x = 154.4 um below the inner corner, ``hclk`` at x = 80.2 um). The tree builder
clusters at most 24 sinks within 40 um and uses BUFx4, BUFx8 and
BUFx12f, with wires on M5 and above. The clock gates (``rca_clock_gate``,
ICGx1 family, test enable tied to ``scan_en``) are sinks of the top tree,
and each drives its own subtree. They gate the estimator, the L-LTF
buffer, the front end, each lane, the decision unit and each register
group. Every SRAM clock pin stands behind a clock gate whose net reaches
no register: the L-LTF column behind ``u_cg_ltf`` and each store bank
behind its own gate. The flow places each bank gate 1 um off its bank's
edge at the height of the clock pin, on the pin's side, and stops if an
SRAM clock net reaches a register or has no gate. Port budgets count from the mean arrival at the port registers.

The table gives the insertion delay from the clock pin to each kind of
sink in run ``route_run27`` (release 1.2), on sign-off's extraction of the
final DEF with the 5% derates and the functional constraints, one corner a
session (``make clock-figures``, run ``cf27``). The earliest figure takes
the early derate and the others the late one.

=====  ===========  =====  ==========================  ==========================
Clock  Sinks        Count  SS: earliest, mean, latest  FF: earliest, mean, latest
=====  ===========  =====  ==========================  ==========================
clk    registers    12305  378.2, 459.3, 473.6         202.7, 244.4, 258.6
clk    clock gates  16     198.3, 303.0, 387.4         109.0, 163.3, 209.7
clk    SRAMs        7      392.6, 463.2, 470.1         210.4, 246.0, 250.5
hclk   registers    1643   263.0, 315.7, 320.1         138.3, 165.8, 170.9
hclk   clock gates  19     91.1, 205.1, 246.0          47.2, 109.7, 130.7
=====  ===========  =====  ==========================  ==========================

All figures are in ps. The layout tool's own extraction, which these
figures read up to release 1.2, reads the registers of ``clk`` 3.0 ps
earlier at SS (456.3 ps). The SRAMs arrive 3.9 ps after the registers'
mean at SS (10.9 ps on ``route_run22`` in release 1.1, run ``cf22``). The
registers of ``clk`` arrive 21.2 ps later at SS than on ``route_run22`` (438.1 ps),
because the tree builder placed the status crossing's held-word gate
(``u_stat_xfer.u_cg_held``) 53 um from the centroid of its registers,
which made that branch one level deeper, and the other branches were
balanced to it (run record R14). A clock gate sits one subtree ahead of
its registers, so its enable path has that much less of the cycle
(284.3 ps of setup skew at SS for the held-word gate on ``route_run27``),
and these paths are timed as clock-gating checks. The hand-off timing
reports give the worst of them. The sign-off run's own clock figures are in
the integration notes, section 4.1.

9.2 Scan
--------

Full scan uses 16 chains, each in one clock domain. Flip-flops are swapped
to SDFH cells after the floorplan and stitched by location after global
placement. The scan ports stand in the RTL with the outputs tied low. No
chain ends on a synchronizer's first stage.

``scan_en`` has its own tree, built by place: a BUFx16f root beside the
pin, BUFx12f levels of at most 12 loads and BUFx4 leaves of at most 24
loads. It is built after the first placement and again on the placed
flops before the clock tree, and repair keeps its buffers. From the pin to
an SE pin there are 4 to 7 cells in run ``route_run18``. The layout times
``scan_en`` for hold only after the clock tree. Sign-off times it in
``shift`` at 10 ns and holds it low in ``func``.

9.3 Power and layers
--------------------

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps as the
block's supply pins. Nothing of the block goes above M7, signals and
supply alike, since M8 and M9 carry the chip's grid. Static IR drop is at
most 2% per rail, with 6 mW for each 256x128 macro and 3 mW for each
256x64 macro. The feed points are the M7 crossings with the chip's M8
straps. The analysis places each rail's M8 straps at the fewest lines that
keep them at most 50 um apart with one within 25 um of each edge of the
L, which gives four lines a rail 35.48 um apart, and the integration notes
require exactly that arrangement, since no wider one was analysed. SLVT
cells are at most 28% of the cells, and LVT and RVT are free.

9.4 Power
---------

The block's power is judged on the sustained workload at TT by the
sign-off power check, which adds the SRAM estimate of section 9.3
(33.0 mW for the seven macros) to the power of the cells and of the SRAM
views. The SRAM views charge the clock pin's internal power on every clock
edge whatever the chip enable: 3.01 mW for a 256x128 macro at 1.12 GHz,
or 2.69 pJ an edge. A bank is enabled in 23.5% of the workload's cycles
(32,000 of 136,102 in ``make clock-edges``: a pass reads 256 consecutive
tone groups of each bank, and the refresh writes add the rest), so its
gate saves 3.01 x (1 - 0.235) = 2.30 mW, or 9.2 mW for the four banks.
The L-LTF macros were already behind ``u_cg_ltf`` and gain nothing. The
status word loads in 10.7% of ``clk`` cycles and the configuration word a
few thousand times a second, so their 1,093 held flip-flops and the
clock-tree leaves below their gates are clocked that much less.

The table gives the measured figures in mW from the power check of the
run named.

=====================================  ============  ============  ============  ============
Group                                  ``release1``  ``so-run19``  ``whole6``    ``whole8``
=====================================  ============  ============  ============  ============
Store banks, four SRAM views           12.57         3.36          3.36          3.36
L-LTF macros, three SRAM views         2.05          2.05          2.05          2.05
Crossings (held words and handshakes)  1.13          1.14          0.20          0.20
Clock buffers                          4.36          4.23          3.74          3.85
Other cells                            9.39          9.46          9.22          9.47
SRAM estimate of section 9.3           33.00         33.00         33.00         33.00
Total                                  62.51         53.24         51.57         51.93
=====================================  ============  ============  ============  ============

Run ``so-run19`` has the bank gates alone (layout ``route_run19``), the
sign-off run ``whole6`` the bank gates, the held-word gates and the
threshold recovery of the flow (layout ``route_run22``, release 1.1), and
``whole8`` the same gates without the threshold recovery, with the spare
cells and the routed repair of release 1.2 (layout ``route_run27``). The
savings on the SRAMs are figures of these views, and the estimate does not
follow the activity.

10. Verification
================

The reference model (``model/``) follows this specification and is
written before the RTL. The self-checking testbench checks every decision
and every hypothesis sum against the model. Its runs are the sustained
workload, which gives the latency figure and the power activity, write
contention, each reset alone in mid-traffic with an access in the first
cycle after it ends, aborts and new packets during measurement and
passes, configuration changes during a packet, gated chains, baselines and
the forced wake, 20 MHz and punctured packets, arithmetic extremes and
AHB protocol cases.
