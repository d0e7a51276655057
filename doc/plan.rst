Quilting-ACQ specification
==========================

Quilting-ACQ acquires the 10.23 Mchip/s codes of GPS (unencrypted P-code) and BeiDou (B3I)
directly, without a handover from a short code. It captures a 2.4 ms snapshot of 2-bit I/Q
samples and then searches it for one satellite, one code window and one Doppler bin at a
time. Such a pair of window and bin is a hypothesis. Four identical correlator partitions
take one Doppler bin each, so one pass of the snapshot over the broadcast bus tests four
hypotheses. For every hypothesis the host gets the two largest correlation magnitudes and
their lags in a result ring. The chip is built in ASAP7 with a 1.0625 GHz core clock
(941 ps) from its own PLL, as one top level ``acq_top`` holding four hardened instances of
the partition ``acq_corr``.

Ports, registers, the sample coding and the result word are specified in the interface
document and are not repeated here.

Data flow
---------

A search goes through these steps. The unit that does each step is named in parentheses.

#. Capture. Samples arrive with ``fe_clk`` at 20.46 MHz, two per chip, and cross into the core
   clock through a small FIFO (``acq_capture``). The core packs 64 samples into a 256-bit word
   and writes it into one of three 256 x 256 SRAMs (``acq_snapshot``). The snapshot holds
   768 words, which is 49,152 samples or 2.402 ms.
#. Code generation and fold. For each code window the top generates the local code at 8 chips
   a cycle (``acq_codegen``) and folds it into 512 reference blocks of half-block sums
   (``acq_fold``).
#. Scheduling. The scheduler (``acq_sched``) steps through the windows and the Doppler bins.
   A round gives each partition one bin of the current window, and a round starts only when all
   four partitions can take it and the result ring has room for four results.
#. Broadcast. The snapshot is read from word 0 up and sent to all four partitions at 16
   samples a cycle (a beat). Reference beats of four blocks each share the same bus.
#. Wipe-off. Each partition removes the carrier of its bin with a 16-lane NCO
   (``corr_ingest``).
#. Block sums and points. The wiped samples are summed over blocks of B samples, and pairs of
   adjacent block sums form 1,024 complex data points.
#. Transform. The points are transformed (1,024 points, radix 2) in a memory-based engine
   (``corr_fft``), multiplied by the conjugate of the window's reference spectrum and
   transformed back.
#. Peaks. The squared magnitudes of the first 512 inverse outputs are compared as they stream
   out, and the two largest are kept with their lags (``corr_peak``).
#. Result table. The partition hands its result to the top, which compresses it into one
   64-bit word and writes it into the 256-entry result ring (``acq_results``). The host reads
   the ring through the register port.

Algorithm
---------

Overlap average method
~~~~~~~~~~~~~~~~~~~~~~

A direct correlation of a P-code snapshot would need a transform of 49,152 points or more.
We use the overlap average method of *Direct GPS P-code Acquisition FPGA Prototyping*
(J. Pang, Ohio University, 2003), section 3.7, instead. The signal is averaged over blocks of
B samples, so a window of code becomes 512 reference blocks and the snapshot 1,024 data
blocks, and the correlation runs on a 1,024-point transform with 512 zeros of padding. A plain
block average loses up to half the peak when the code phase falls in the middle of a block.
The overlap average method combines references shifted by 0, B/2 and B samples with weights
1, 2 and 1, and sums the signal with itself shifted by one block. The resulting peak no longer
depends on where the code phase falls inside a block.

Block sums and data points
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let w(s) be wiped snapshot sample s (see NCO and wipe-off below). With a block size B from 1
to 64, data block sum X(k) is the sum of w(s) for s = kB to kB + B - 1, and data point k is

.. code-block:: text

   P(k) = X(k) + X(k + 1)    for k = 0 .. 1022
   P(1023) = X(1023)

Point 1,023 reaches no valid lag (see below), so X(1024) is taken as zero, and a hypothesis
never needs more than 1,024 B samples. A wiped component is at most 42 in magnitude, so a
point component is at most 84 B (5,376 at B = 64) and fits in 16 bits.

Reference blocks
~~~~~~~~~~~~~~~~

The reference is built from half-blocks of local code samples. Code samples are chips
repeated twice (two samples a chip), with chip value 0 as +1 and 1 as -1. A code window
starts at code sample Q, counted in half chips, so its first chip is Q / 2 rounded down, and
when Q is odd the first chip gives only its second sample. Half-block h(2k) is the sum of the
ceil(B/2) code samples from Q + kB on, and h(2k + 1) is the sum of the floor(B/2) samples that
follow. Reference block k is

.. code-block:: text

   r(k) = h(2k) + 3 h(2k + 1) + 3 h(2k + 2) + h(2k + 3)    for k = 0 .. 511
   r(k) = 0                                                for k = 512 .. 1023

These are the thesis's three references (shifts 0, B/2 and B, weights 1, 2, 1) summed block by
block, because a reference of B samples shifted by half a block is h(2k + 1) + h(2k + 2). The
weights are kept as integers and the thesis's division by 4 is left out. A window uses code
samples Q to Q + 513 B - 1, and a block is at most 4 B in magnitude (256 at B = 64).

For an odd B the two halves of a block differ by one sample, and the middle reference is
shifted by ceil(B/2) samples. At B = 5, for example, h(2k) holds 3 samples and h(2k + 1) holds
2. At B = 1 every h(2k + 1) is zero and r(k) is simply c(k) + 3 c(k + 1) for code samples c.

Lags and window advance
~~~~~~~~~~~~~~~~~~~~~~~

The correlation computed for a hypothesis is

.. code-block:: text

   c(l) = sum over n = 0 .. 1023 of P((n + l) mod 1024) r(n)

For l < 512 the index never wraps, because r(n) is zero above 511. Lag l pairs data point
l + k with reference block k, so a signal appears at lag m when snapshot sample mB carries the
window's first code sample Q. For a signal whose code sample at snapshot sample 0 is p, the
true lag is (Q - p) / B, which is usually a fraction. Lag m uses points m to m + 511, and
point m + 511 needs X(m + 512), which lies in the snapshot only if (m + 513) B is at most
49,152. So a block size above 48 leaves fewer valid lags:

.. code-block:: text

   A(B) = 512                        for B = 1 .. 48
   A(B) = floor(49,152 / B) - 512    for B = 49 .. 64

Samples past the end of the snapshot, or past a short capture, count as zero in the block sums
(see Short captures). Peaks are taken only
over lags 0 to A(B) - 1, and consecutive code windows start A(B) blocks apart
(Q advances by A(B) x B code samples). Window w then covers the code phases p with
Q(w) - A(B) B < p <= Q(w), and the windows tile the code without gaps or overlap. At B = 16,
for example, a window covers 8,192 code samples (4,096 chips), and a window with
Q = 1,000,000 finds a signal with p = 999,840 at lag 10.

=======  ======================  ===============  ===========================
B        Blocks in the snapshot  Valid lags A(B)  Sample beats per hypothesis
=======  ======================  ===============  ===========================
1 to 48  49,152 / B, at least    512              64 B
         1,024
49       1,003                   491              3,072
50       983                     471              3,072
51       963                     451              3,072
52       945                     433              3,072
53       927                     415              3,072
54       910                     398              3,072
55       893                     381              3,072
56       877                     365              3,072
57       862                     350              3,072
58       847                     335              3,072
59       833                     321              3,072
60       819                     307              3,072
61       805                     293              3,072
62       792                     280              3,072
63       780                     268              3,072
64       768                     256              3,072
=======  ======================  ===============  ===========================

The host reads A(B) for the current block size in ``WINDOW_ADVANCE``.

Short captures
~~~~~~~~~~~~~~

A capture can be shorter than the snapshot, and every sample after it must count as zero.
Sign and magnitude coding has no zero level, so the snapshot cannot send one. Instead each
command tells the partition in ``cmd_beats`` how many sample beats follow it (the interface
document gives the value), and the partition counts every later sample of the hypothesis as
zero, just as it does past the end of the snapshot. A short capture thus adds no carrier to the
data, and its rounds are shorter. The count never exceeds 3,072 beats (design review, finding
R1).

Code generators
~~~~~~~~~~~~~~~

The GPS P-code of PRN i (1 to 37) is P_i(N) = X1(N) XOR X2((N - i) mod WEEK), where N is the chip
of the week and WEEK is 6,187,104,000,000 chips (ICD-GPS-200, section 3.3.2.2, and the thesis,
sections 4.1 and 4.2). X1 is X1A XOR X1B with an epoch of 15,345,000 chips, and X2 is X2A XOR X2B
with an epoch 37 chips longer. Chip numbers are always taken modulo the week, so after chip WEEK -
1 comes chip 0 and a window can straddle the end of the week (design review, finding R10). Each
register runs through its short cycle a fixed number of times, and all but X1A then hold on their
last state. The generator treats each register as a sequence of runs and holds of known length.

========  ==========================  ==========================  =================================
Register  Runs per epoch              Hold after the last run     Hold at the end of the week
========  ==========================  ==========================  =================================
X1A       3,750 of 4,092 chips        none                        none
X1B       3,749 of 4,093 chips        343 chips                   none (its hold ends with the week)
X2A       3,750 of 4,092 chips        37 chips                    1,069 chips after run 104
X2B       3,749 of 4,093 chips        380 chips                   965 chips after run 104
========  ==========================  ==========================  =================================

The week ends 426,637 chips into X2 epoch 403,199. Its last X1A period starts with X2A on state
1,070 and X2B on state 967 of their 104th run (thesis, Table 4.5), and both then hold until the
week ends. At chip 0 every register restarts from its initial state. X1 has exactly 403,200
epochs a week and needs no week counter. A held register repeats the output of its last state,
which is 0 for X1B, 1 for X2A and 0 for X2B.

A window may start at any chip of the week. A seek divides the start chip by the X1 and X2
epochs and the result by 4,092 and 4,093, on one restoring divider at two cycles a step. It
then loads every register with its initial state advanced by the state number modulo 8, and
jumps all registers eight states a cycle until each holds its state. A GPS seek takes 176
division cycles, 8 loading cycles and at most 512 jump cycles, so at most about 700 cycles. The
code generator's unit bench measured 184 to 693 cycles.

The B3I primary code is G1 XOR G2 of two 13-bit registers (*BeiDou Navigation Satellite System
Signal In Space Interface Control Document, Open Service Signal B3I*, ranging code). G1
(1 + x + x^3 + x^4 + x^13) starts from all ones, and G2 (1 + x + x^5 + x^6 + x^7 + x^9 + x^10 +
x^12 + x^13) from the satellite's phase in ``B3I_G2``. Both restart at chip 10,230, and G1 also
after 8,190 chips. ``B3I_G2`` holds stage 1 in bit 12 and stage 13 in bit 0, so the phase as
printed in the ICD reads as a binary number (PRN 1, 1010111111111, is 0x15FF). The secondary
(NH) code is not applied. Window starts are taken modulo 20,460 code samples, so a window can
wrap the 1 ms period. A B3I seek takes at most 1,281 cycles.

Fold
~~~~

The generator delivers 8 chips a cycle, and the fold turns them into reference blocks, at most
one a cycle. Rather than adding half-blocks, the fold keeps the running sum S(n) of the
window's first n code samples. With L = ceil(B/2) the weights collapse to

.. code-block:: text

   r(k) = S((k + 2) B) - S(k B) + 2 (S((k + 1) B + L) - S(k B + L))

so only the sums at block and half-block boundaries are needed. A block never exceeds 256 in
magnitude, so every sum is kept modulo 1,024 and the result is sign-extended into its 16-bit
field. At B = 1 with every chip 0, for example, S(n) = n and each block is
(k + 2) - k + 2 ((k + 2) - (k + 1)) = 4. The fold works on the chip-aligned stream, which
starts at sample Q - 1 when Q is odd. All boundaries move by one, and the constant offset
cancels because the weights of S sum to zero.

Measured from the end of the seek to the last beat with the beat consumer always ready, a
window takes 521 cycles at B = 1 to 3, 1,034 at 16, 1,514 to 1,579 at 47 to 49 and 2,060 at
64 (the code generator's unit bench). At B = 64 the input bound is 2,052 words of 8 chips.

NCO and wipe-off
~~~~~~~~~~~~~~~~

The phase of snapshot sample s is theta(s) = cmd_phase + s x cmd_step modulo 2^32, in cycles
times 2^32. The top always sends cmd_phase = 0, and cmd_step of bin j is
``DOPPLER_FIRST`` + j x ``DOPPLER_SPACING``. A bin at 1,500 Hz, for example, has a step of
1,500 / 20.46 MHz x 2^32, which is 314,880. Wipe-off multiplies the sample by
exp(-j 2 pi theta / 2^32) with a 32-entry table indexed by theta[31:27]:

.. code-block:: text

   C(t) = round(7 cos(2 pi (t + 0.5) / 32))
   S(t) = round(7 sin(2 pi (t + 0.5) / 32))
   wiped I = I C + Q S
   wiped Q = Q C - I S

where I and Q are the sample levels (+1, +3, -1, -3). The table entries sit at the centre of
each 1/32 of a cycle, so the table has no zero entries and every product is at most 21.

Transform arithmetic
~~~~~~~~~~~~~~~~~~~~

Block sums and reference blocks are small numbers. A fixed halving in every stage of the
transform would leave the reference spectrum below the accumulated rounding (design review,
finding R2). The engine therefore uses block floating point. Inputs are shifted up towards
full scale, a pass halves its outputs only when it could overflow, and the number of halvings
travels with the data as an exponent. The Python model is bit-exact with the RTL, so every
rule below is exact.

Points are 16-bit I and Q, two's complement. The engine never stores -32768.

*Input normalization.* The ingest gives the engine a left shift ``op_shift``, the largest s for
which the OR of all input magnitudes, shifted left by s, is at most 11,585 (s = 0 for an
all-zero input, where any shift gives zero). The OR has the largest magnitude's leading one and
is never below it, so every shifted component is at most 11,585 too. The same rule applies to the
512 reference blocks.

*Butterfly.* For inputs a and b, a twiddle w in Q1.14 (16,384 is 1.0) and the halving h of the
pass (0 or 1), the butterfly forms a + b, a - b and the product (a - b) w exactly (17 and 34
bits), and rounds each output once:

.. code-block:: text

   top    = sat(((a + b) x 2^14 + 2^(13 + h)) >> (14 + h))
   bottom = sat((re or im of (a - b) w + 2^(13 + h)) >> (14 + h))

Here >> is an arithmetic shift (floor), and sat clips to -32,767 .. +32,767. With h = 0 the
top output is a + b exactly.

*Twiddles.* The table holds C(e) = floor(16,384 cos(2 pi e / 1,024) + 0.5) and
S(e) = floor(16,384 sin(2 pi e / 1,024) + 0.5) for e = 0 to 128. For e = 0 to 511 with
f = e mod 256, (c, s) is (C(f), S(f)) for f <= 128 and (S(256 - f), C(256 - f)) otherwise,
and it becomes (-s, c) when e >= 256. The forward twiddle is c - js, the inverse twiddle
c + js, and the split twiddle -s - jc. The table in ``rtl/corr_twiddle.sv`` is generated by
``model/corr_twiddle.py``.

*Halving rule.* A pass halves (h = 1) when any component that the previous pass stored exceeds
11,585 in magnitude. The first pass of an operation never halves. With every component at most
11,585, a butterfly output stays below 2 sqrt(2) x 11,585 < 32,768, and with h = 1 an output
is no larger than the larger input.

Note that the first pass has no earlier pass to decide its halving, which is why inputs are
normalized to 11,585 and not to one bit below full scale. With inputs up to 16,383, a stage-0
difference of 16,383 (1 + j) at point 128 and -16,383 (1 + j) at point 640 reaches 46,338 in
magnitude, and after the twiddle exp(-j pi/4) a component would exceed 32,767. At 11,585 the same
pair stays below 32,768. The engine's unit bench carries this pair at 6,144 and at 11,585, and the
final rounding saturates in any case.

*Forward transform.* Decimation in frequency, natural order in and bit-reversed order out, so
spectrum point k lies at position rev10(k). Stage s pairs positions p and p + span with
span = 512 >> s and that bit of p clear, and applies twiddle exponent e = (p << s) mod 512. The
last stage has twiddle 1 and is merged with the product.

*Product.* The merged pass reads word c of the stage-8 result (points a and b) and word c of
the reference spectrum, and with h9 the halving decided for stage 9 forms

.. code-block:: text

   Y(2c)     = sat(((a + b) conj(R(2c))     + 2^(14 + h9)) >> (15 + h9))
   Y(2c + 1) = sat(((a - b) conj(R(2c + 1)) + 2^(14 + h9)) >> (15 + h9))

The fixed shift of 15 is safe because both factors are below 32,768 in magnitude.

*Inverse transform.* The same butterfly on the bit-reversed relabelling of the forward graph,
with the conjugate twiddle. Stage t pairs positions p and p + 2^t with bit t of p clear, with
exponent e = (rev10(p) << t) mod 512. It reads the product at bit-reversed positions and
delivers lag l at index l. The inverse has no 1/N factor.

*Reference spectrum.* The reference is real and zero above 511, so it is packed as 256 complex
points z(m) = r(2m) + j r(2m + 1) and transformed as a 512-point complex transform Z (the
same stages with span = 256 >> s and e = (p << (s + 1)) mod 512), followed by a split pass. With
U = Z(k) and V = Z((512 - k) mod 512) the split pass forms U + conj(V) and the product
q = (U - conj(V)) w with the split twiddle of k, and stores

.. code-block:: text

   R(k)       = sat(((U + conj(V)) x 2^14 + q + 2^(14 + h)) >> (15 + h))
   R(k + 512) = sat(((U + conj(V)) x 2^14 - q + 2^(14 + h)) >> (15 + h))
   R(512 - k) = conj(R(k + 512))
   R(1024 - k) = conj(R(k))

R(k) is stored at position rev10(k), where the forward transform leaves spectrum point k, so
the product is pointwise by address. The split pass computes k and k + 256 for k = 1 to 127 and
writes the mirrored pair a cycle later, and computes k = 0, 128, 256 and 384 without mirrors.

*Exponent.* Let H be the number of passes with h = 1 over the reference transform and the
hypothesis together (the split pass and the product pass included), and S_x and S_r the two
``op_shift`` values. The engine reports

.. code-block:: text

   op_exponent = H + 5 - S_x - S_r

so that c(l) = out(l) x 2^op_exponent, where out(l) is the inverse output at lag l. The
constant 5 is the product's shift of 15 less the 10 bits of the missing 1/N. The partition
reports squared magnitudes, so its ``res_exponent`` is 2 x op_exponent, and the exact squared
correlation is peak x 2^res_exponent.

Peaks
~~~~~

The peak unit forms the squared magnitude I^2 + Q^2 (unsigned, 32 bits) of each inverse output
with a lag below ``cmd_lags`` and keeps the two largest. A larger magnitude wins, and on equal
magnitudes the smaller lag wins. There is no exclusion zone, so the second peak may be the
neighbour of the first. With an all-zero output the peaks are lags 0 and 1 with magnitude 0,
and with one valid lag the second peak reads as magnitude 0 at lag 511.

In hardware each candidate is a key {I^2 + Q^2, ~lag}, so a larger key is a larger magnitude or,
on equal magnitudes, the smaller lag. The engine's last inverse pass pairs word w with word
w + 256, so in every cycle exactly one of the two words holds lags below 512, and only that
word enters the peak unit, two points a cycle. The squares take three pipeline stages on 8-bit
halves, the two new keys are ordered (N0 >= N1), and the pair is merged with the held pair
(H0 >= H1) in one cycle:

.. code-block:: text

   H0' = max(H0, N0)
   H1' = max(H1, N0)   when H0 > N0
   H1' = max(H0, N1)   otherwise

The three compares run in parallel, which keeps the update of both held peaks, one of the
named critical paths, to one 41-bit compare and a select.

Partition
---------

Units
~~~~~

===============  =====================================================================
Unit             Function
===============  =====================================================================
``corr_ingest``  Input beats, 16-lane NCO and wipe-off, block sums, data points, write
                 buffer, input normalization, reference beats into set R
``corr_fft``     The eight SRAMs, two butterflies (``corr_butterfly``), twiddle table
                 (``corr_twiddle``), pass sequencing, halving decisions, exponent
``corr_peak``    Squares, ordering of the candidates, the two held peaks
``corr_ctrl``    Queue of accepted hypotheses, working sets, reference windows, engine
                 starts, results, status
===============  =====================================================================

The engine has two butterflies. One butterfly would double every pass and miss the
6,500-cycle limit. A third would need a third bank in every set and so more SRAMs than the
eight the partition has, and it would only idle.

Memories
~~~~~~~~

The eight 256 x 64 SRAMs form four sets of two banks. Sets 0, 1 and 2 are working sets and
set 3 holds the reference spectrum (set R). A word holds two points, point 2i in bits 31:0 and
point 2i + 1 in bits 63:32, and a point holds I in bits 15:0 and Q in bits 31:16. Word i (0 to
511) is stored in bank i[0] XOR i[1] XOR ... XOR i[8], at address i[8:1].

Every radix-2 pass pairs words whose indices differ in exactly one bit, and such words always
lie in different banks. So every cycle the engine reads two words from the two banks of one
set and writes two words to the two banks of another. Four points go in and four come out
each cycle, which is exactly the work of two butterflies. Banking on the low address bit
instead would put words 0 and 256 in one bank and halve eight of the ten stages (design review,
finding R6).

Ingest writes go straight to the SRAMs of any set that the engine is not using in that cycle.

Ingest
~~~~~~

Every input port of the partition goes straight into a register, and the ingest counts from those
registers. One token moves down the ingest pipeline each cycle. A sample beat is one token of 16
lanes for B >= 4, two tokens of eight lanes for B = 2 and 3, and four tokens of four lanes for
B = 1, which use the idle cycles after the beat. So a token never holds more than four block ends,
and at B = 1, 2 and 3 the top must leave 3, 1 and 1 cycles without any beat after each sample
beat.

The NCO computes the phase of lanes 0, 4, 8 and 12 and then of every lane, the wipe-off turns the
sample by a multiple of 90 degrees with theta[31:30] (which only swaps and negates codes) and
takes the rest from a first-quadrant table, and prefix sums over the lanes cut the token at the
block ends. A distance counter gives the block ends, so the loop per token is one compare and one
add. After the last of the ``cmd_beats`` beats, flush tokens of zero samples close the open block
and complete the zero blocks after it, four a cycle, until X(1024) is done. That takes one token
for a full hypothesis up to B = 48, 65 tokens at B = 64, and at most 257 after a short capture,
which is never slower than the beats it replaces.

Word i is complete once X(2i + 2) is, so a token completes at most two words, and two
consecutive words fall in one bank when the first has an odd number of trailing ones. At B = 5,
for example, beat 4 completes words 5 and 6, and both sit in bank 0. The write stage writes the
oldest word of each bank and holds the rest. One held word is always enough, because a word is
held only when an older word of its bank is written, and no three consecutive words share a bank.
The ingest model checks this for every B with random gaps. No beat is ever stalled.

The ingest tracks the largest component m over the 1,024 points and gives the engine
``op_shift`` (see Transform arithmetic). A point is at most 5,376, so the shift lies in 1 to 13.
A reference beat is written unchanged as one word of set R. It stops the lane clock for one
cycle and takes the write port in the next, so no sample word is displaced. The same clock gate
stops the lanes when no ingest runs.

Set rotation and reference handling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three working sets rotate. One takes the ingest of the next hypothesis while an engine
operation uses up to two (its input set and a scratch set). Accepted hypotheses wait in a queue
of three in order of arrival, each with its working set, tag, lags, window and shift. The head
of the queue runs as soon as it is ingested, the engine and a scratch set are free, and the
reference of its window has been transformed. A loaded reference runs when the head cannot.

A command with ``cmd_new_window`` set starts the next window. It waits until that window's 128
reference beats have been written into words 0 to 127 of set R and transformed. Windows are
counted modulo 4, and each accepted command carries the current count plus its
``cmd_new_window``. Set R is released once no accepted hypothesis of the old window still has to
read it, which is at the end of the product pass of the last one (``op_reference_released``,
2,899 cycles after that hypothesis starts). After reset the first command must have
``cmd_new_window`` set.

==================  =======================================================================
Status              High when
==================  =======================================================================
``st_ingest_free``  No ingest is running, a working set is free, and either the engine is
                    busy or two sets are free.
``st_ref_free``     No reference load or transform is in progress and every accepted
                    hypothesis of the current window has finished reading set R. High after
                    reset.
==================  =======================================================================

``st_ingest_free`` asks for two free sets while the engine is idle, because the waiting
hypothesis or a loaded reference still needs one of them as scratch. With two hypotheses waiting
for the next reference and the engine idle, for example, a third ingest would fill every set and
the reference could never be transformed. The status outputs follow a command, a beat or a
finished operation within three cycles, one better than the four that the top allows for.
``res_valid`` pulses ten cycles after the engine's ``op_done``, and the ``res_*`` values stay
until the next result. Results leave in the order of the commands.

Cycle budget
~~~~~~~~~~~~

A hypothesis is ten forward passes, the last merged with the product, and ten inverse passes, the
last streaming to the peak unit instead of writing back. The engine starts one word pair a cycle
and retires it ten cycles later, so each pass is followed by nine cycles that let its last results
reach the SRAM before the next pass reads them.

==========  ============================================  ======
Operation   Passes                                        Cycles
==========  ============================================  ======
Hypothesis  9 forward passes of 256 + 9                   2,385
\           forward stage 9 with the product, 512 + 9     521
\           9 inverse passes of 256 + 9                   2,385
\           last inverse pass, streamed, 256 + 10         266
Reference   9 passes of the 512-point transform, 128 + 9  1,233
\           split pass, 257 + 9                           266
==========  ============================================  ======

Measured from the ``op_start`` cycle to the ``op_done`` cycle, a hypothesis takes 5,557 cycles
and a reference 1,500, and set R is released 2,899 cycles after the start of a hypothesis. A
hypothesis is thus 943 cycles (15 %) under the limit of 6,500.

The ingest of the next hypothesis overlaps the current one. It streams at most min(3,072, 64 B)
beats, and with the idle beats at B = 1 to 3 never more than 3,072 cycles. The flush of the zero
blocks up to X(1024) adds 65 cycles at B = 64, so the longest ingest is about 3,140 cycles, well
inside the 5,557 cycles of the hypothesis before it. The engine never waits for data inside a
window.

A new code window adds one reference transform per partition, because the butterflies have no
idle time inside a window and every set is in use. With H the interval between hypotheses and
R the reference transform, a window of n rounds takes n H + R per partition, and the mean per
hypothesis is H + R / n. The engine's own figures give H = 5,557 and R = 1,500. The partition's
unit bench (``python3 tests/unit/partition/run_partition.py``) measures 5,559 cycles between
results inside a window and 7,061 across a window change, which include the control cycles, the
wait for ``st_ref_free`` and the 128 reference beats.

=================  ============  ===============  ========
Rounds per window  Engine bench  Partition bench  Workload
=================  ============  ===============  ========
1                  7,057         7,061            7,068
2                  6,307         6,310            6,316
4                  5,932         5,935            5,939
10                 5,707         5,709            5,714
=================  ============  ===============  ========

The table gives the mean cycles per hypothesis. The engine column is H + R / n, the partition
column ((n - 1) x 5,559 + 7,061) / n. The top-level workload run (``+test=workload``, two
windows of two rounds at B = 16) measures at the ports ``FIGURE hypothesis_cycles 5563`` and
``FIGURE window_change_cycles 7068``, and its column is ((n - 1) x 5,563 + 7,068) / n. The
workload figures are good to one ``reg_clk`` period, about four core cycles, because the bench
times the result interrupt.

``hypothesis_cycles`` is the longest interval between two successive results of one partition
with no window change, and carries the limit of 6,500 cycles. ``window_change_cycles`` is the
longest interval that contains one. With one round per window every interval contains a window
change, so the mean stays above 6,500 cycles (design review, finding R3). A host that searches
one round per window gets about 7,070 cycles per hypothesis, and two rounds per window are needed
to come under the limit on average.

Timing
~~~~~~

The two critical paths named in the requirements are the butterfly's loop from SRAM read to
SRAM write and the one-cycle update of both held peaks (see Peaks). The engine's loop is cut into
ten stages, each ending in a register: the pass counter, the SRAM read, set and bank selection
with the input shift, the 17-bit pre-add, the operand sums, six partial products of at most
18 x 9 bits, the 34-bit complex product, the 35-bit post-add with its shift, saturation, and the
word layout into the SRAM write registers.

The complex product uses three real products, k1 = wr (dr + di), k2 = dr (wi - wr) and
k3 = di (wr + wi), with re = k1 - k3 and im = k1 + k2 kept modulo 2^34, which equals the
four-product form bit for bit. A selection that depends on the kind of pass is made at the end
of a stage, just ahead of its register, so that the control's fanout runs beside the
arithmetic. The SRAM outputs are registered after the set and bank selection, in the four
operand registers, rather than at each of the eight macros. That path keeps more than 300 ps
for the wires from the SRAM columns at the ends of the partition to the datapath in the middle,
and saves 512 flops. Synthesized alone with the flow's settings and timed without wires at
941 ps (28 ps uncertainty, 5 % late derate, 10 % on the SRAM), the engine's worst setup slack
is +82.5 ps with 26 % SLVT cells. Timed the same way with 282 ps (30 % of the period) on the
ports to other units, the ingest keeps +187 ps, the peak unit +153 ps and the control +260 ps,
and the peak unit's merge of both held peaks keeps +328 ps. The ingest registers its write port,
so a word leaves it about 141 ps after the clock edge, inside the 376 ps that the engine
assumes for its SRAM inputs.

Size
~~~~

The requirements estimate 26,000 cells per partition and 15,000 for the top's own logic. Each
unit below was synthesized alone with the flow's settings (hierarchy kept, no adder map, LVT, RVT
and SLVT at 941 ps, SRAMs and clock gates from their Liberty). The top's own core logic was
synthesized as one block, with the clocking unit, the register port and the capture FIFO
(about 700 cells) and without the SRAMs, the PLL and the partitions.

===========================  ======  =====
Unit                         Cells   Flops
===========================  ======  =====
``corr_fft``                 29,095  2,112
``corr_ingest``              15,128  1,797
``corr_peak``                5,771   654
``corr_ctrl``                1,081   233
``acq_top``, own core logic  15,848  2,689
===========================  ======  =====

The partition synthesizes to twice its estimate, and the top's own logic lands on its estimate.
The planned sizes are corrected to the counts that the flow measures, and the outlines are sized
from the measured cell area. No logic is added or removed to reach a planned figure. Counts are
the sign-off command's ``synth_cells`` of each level's synthesized netlist (``signoff run
--only size``), which passes its limit of 1.5 times the specification's ``cells`` at both levels.

======================  ============  ========  ===========================
Level                   Requirements  Measured  Source
======================  ============  ========  ===========================
``acq_corr``            26,000        52,330    ``signoff --only size``
``acq_top``, own logic  15,000        15,978    ``signoff --only size``
Whole design            119,000       225,298   four partitions and the top
======================  ============  ========  ===========================

Top
---

Capture and snapshot
~~~~~~~~~~~~~~~~~~~~

``capture_start`` latches ``CAPTURE_WORDS`` and clears ``captured`` and ``capture_lost``. Every
sample from the capture FIFO then shifts into a 256-bit word register (sample 0 ends in bits
3:0), and the word is written in the cycle after its 64th sample. Word n goes to SRAM n / 256
at address n mod 256. The write takes its data straight from the shift register, because a new
sample changes the register only after the SRAM has taken it. After ``CAPTURE_WORDS`` words the
capture ends with ``captured`` and the capture-done event. When the capture FIFO reports a
reset of the capture domain, a running capture ends at once with ``capture_lost`` and the
capture-lost event. A word is written only once it holds 64 samples, so a lost capture leaves
no partial word behind. Samples that arrive while no capture runs are dropped.

Broadcast pipeline
~~~~~~~~~~~~~~~~~~

A round streams ``cmd_beats`` sample beats, which is min(768, 16 B, ``CAPTURE_WORDS``) whole words
from word 0 up. Every beat reads its word again, because the macro's output is unknown while it
is not enabled, so a word is read four times in a row. No word at or past ``CAPTURE_WORDS`` is read. For B = 1 the stream leaves 3
idle cycles after every sample beat, for B = 2 and 3 it leaves 1, and from B = 4 on the beats
follow each other without a gap. A round never stalls once it has started.

A beat passes four registers after the SRAM read.

=====  ======================================================  ===========================
Edge   Register                                                Place
=====  ======================================================  ===========================
0      SRAM address and enable, then the read                  beside the SRAMs
1      read data register, one per SRAM, beat selected         beside each SRAM
2      lane select, the OR of the three, or a reference beat   spine centre
3      pair register (``u_corr0`` and ``u_corr2``, or          between the partitions of a
       ``u_corr1`` and ``u_corr3``)                            pair
4      partition input register                                inside ``acq_corr``
=====  ======================================================  ===========================

So every partition receives a beat four cycles after its SRAM read, in the same cycle as the
other three. The requirement allows five, which leaves one cycle spare. A read data register
whose SRAM is not selected loads zero, so the lane select is a plain OR. Reference beats enter
at the lane select, only when no sample stream is in flight and the idle cycles of the last
sample beat have passed that stage. A reference beat thus never falls into a round, nor into
the idle cycles that the ingest needs below B = 4.

Scheduler
~~~~~~~~~

A search starts with ``search_start``. Window w has ``DOPPLER_ROUNDS`` rounds, and round r gives
partition k the bin b = 4r + k with

.. code-block:: text

   cmd_step = DOPPLER_FIRST + b x DOPPLER_SPACING    (modulo 2^32)
   cmd_tag  = (w x 4 x DOPPLER_ROUNDS + b) mod 256
   cmd_new_window = 1 in round 0 of every window, else 0

``cmd_lags`` is A(B), ``cmd_block`` is B, ``cmd_beats`` is the count that the interface document
gives, and ``cmd_phase`` is zero in every command. The first three are static during a search,
because the register file refuses writes to the search configuration and to ``CAPTURE_WORDS``
while a search runs. The tag is a six-bit round count followed by k. A round starts when all of
these hold:

* the search runs, is not being aborted, and windows remain,
* no round is being sent and no sample stream is in flight,
* twelve cycles have passed since anything was sent to the partitions,
* every partition shows ``st_ingest_free``,
* the ring can take four more results counting reservations (unread + reserved <= 252),
* the window's reference is not waiting or being sent, and for round 0 of a window the fold is
  already working on that window.

Starting a round reserves four ring entries, so a second round cannot count the same free entries
before the first round's results are written (second review, finding S1). The four commands go out
in four consecutive cycles on one command bus, with ``cmd_valid`` of partition k in cycle k, and
pass one register per pair like the beats. The stream starts in the cycle after the last command,
and its first beat reaches the partitions five cycles after the command of ``u_corr3`` (eight
after that of ``u_corr0``). A partition's status outputs lag a command or a beat by up to four
cycles, so the scheduler trusts them only after the twelve quiet cycles, which restart with every
cycle of the stream. They cover the registers to the partitions, that lag and the scheduler's own
status register. The whole round overhead at the top is about 20 cycles, and it overlaps the
engine's work.

Windows and the reference
~~~~~~~~~~~~~~~~~~~~~~~~~

Window w starts at code sample Q(w) = (``CODE_START`` + w A(B) B) mod M, with M = 2 x
6,187,104,000,000 for GPS and 20,460 for B3I. ``CODE_START`` is not reduced, so a ``search_start``
with ``CODE_START`` at or above M is refused. The code generator seeks to chip Q(w) / 2 (rounded
down), and the fold starts with the odd sample when Q(w) is odd. The next window start is formed
by adding A(B) exactly B times, each add followed by one trial subtraction of M, on a 44-bit adder
split in two halves. The update takes 4 B cycles, at most 256.

The reference of a window goes through these steps.

#. The fold starts on window 0 at ``search_start``, and on window w + 1 as soon as all 128
   beats of window w have been sent and Q(w + 1) is formed.
#. The fold holds its first beat until round 0 of its window has been sent.
#. After the quiet time, and once every partition shows ``st_ref_free``, the 128 beats are sent
   as the fold delivers them. The partitions drop ``st_ref_free`` at the first beat, so it is
   not looked at again until the next window.

A partition therefore always sees the last command of window w, then the first command of
window w + 1 (with ``cmd_new_window``), then the 128 reference beats of window w + 1. Round 1 of a
window waits until the window's reference has been sent. This costs nothing in steady state,
because no partition has a free ingest set before its last hypothesis of window w is done. The
partitions release the old reference at the end of the product pass of that hypothesis, so the
new reference arrives during its inverse transform. Folding a window takes at most 2,060
cycles and is hidden behind the hypotheses of the window before.

``search_abort`` stops new rounds. Hypotheses already sent finish and their results are written. A
reference that hypotheses already sent still need goes out in full, a fold that works ahead on a
window without a round sent is drained (its beats are taken and dropped), and an update of the
next window start is abandoned. A search ends when all rounds have been sent or an abort is
pending, the reference logic is idle, no round is being sent or streamed and no reserved entry
remains. ``searching`` then falls and ``search_done`` pulses, for an aborted search too, and
``search_aborted`` is set by a ``search_abort`` accepted while searching, also after the last round
was sent. One that meets the end of the search may leave it clear. The bit stays set until the next
``search_start``.

Result ring
~~~~~~~~~~~

Each partition has one holding register, loaded by ``res_valid``. The results are compressed into
the word of the interface document and written in strict partition order 0, 1, 2, 3, 0 and so on,
three cycles a word. Every round goes to all four partitions and each returns its results in
command order, so the ring holds the hypotheses in the order they were sent (window, then round,
then partition). A partition cannot return its next result before its holding register has been
written, because its next hypothesis takes thousands of cycles.

With e the partition's signed ``res_exponent`` and L the bit length of peak 0 (0 for a zero
peak), the compression is

.. code-block:: text

   shrink   = max(0, L - 16)
   shift    = max(shrink, -e)
   mant0    = (peak0 >> shift) mod 2^16,  0 when shift >= 32
   mant1    = (peak1 >> shift) mod 2^16,  0 when shift >= 32
   exponent = min(max(e + shrink, 0), 63)

So the largest peak keeps 16 significant bits, both mantissas share one shift and are
truncated, and an exponent that would be negative is taken out of the mantissas. An exponent
above 63 is saturated and the mantissas are left as they are.

============  ============  =====  =======  =======  ===============
peak0         peak1         e      mant0    mant1    exponent
============  ============  =====  =======  =======  ===============
0x000F4240    0x00001000    -2     0xF424   0x0100   2
0x00000300    0x00000100    -4     0x0030   0x0010   0
0xFFFFFFFF    0x00000001    50     0xFFFF   0x0000   63 (saturated)
any           any           -32    0        0        0
============  ============  =====  =======  =======  ===============

The ring keeps a write pointer, a read pointer, the unread count (``RESULT_COUNT``, 0 to 256) and
a committed count of unread plus reserved entries. A round start adds four to the committed
count, a pop subtracts one, and a write moves an entry from reserved to unread. Because a round
starts only with four free entries, no result is ever dropped, and a slow host reads exactly
the same words as a fast one. ``search_start`` does not clear the ring, so unread words of an
earlier search stay in front of the new ones. ``HYPOTHESES`` counts the words written since the
last ``search_start``.

The oldest unread word is kept in a 64-bit head register that drives ``RESULT_LO`` and
``RESULT_HI``. A write into an empty ring loads it in the same cycle as the count rises. After a
pop the next entry is read from the SRAM as soon as no write needs the port, and lands three
cycles later. Writes take at most one cycle in three, so the head is valid again within about
eight cycles of a pop, well before the next register access can reach the core (at least 17
core cycles later). A pop during the refresh cancels it and starts another.

Timing
~~~~~~

The top's own core logic, synthesized with the flow's settings and timed with ideal clocks and
no wires at 941 ps (28 ps uncertainty, 5 % late derate, 10 % on the SRAMs, the partitions as
cells whose pins keep 282 ps on each side), has a worst setup slack of +157 ps with 29 % SLVT
cells. The worst paths are inside the code generator, from the X2 run counters through the hold
decision to the chip word. The X2 week-end compare is registered one cycle behind the epoch
number, which is safe because a seek decides on it 24 cycles after the epoch is known, and in
operation the week's hold comes 103 X2A runs after the epoch steps. The broadcast's SRAM read
path keeps about 600 ps, because the read data register stands beside each SRAM. The core reset
leaves its synchronizer through one more register stage for each group of users (``acq_reset_stage``),
so that no reset net crosses the whole die in one cycle.

Registers
~~~~~~~~~

Addresses, fields, reset values and the outcome of every conflict are in the interface document.
A core register access arrives in ``acq_csr`` as a one-cycle request with the address,
direction and data held by the register port, and is answered one core cycle later, so two
accesses never meet in the register file. Capture length and search configuration are used
while their engine runs, so writes to them are refused for that time rather than
double-buffered. ``STATUS.search_done`` is set by the search-done event and cleared by an
accepted ``search_start``. It reads 1 already in the cycle of the event, in which ``searching``
falls, so that a ``STATUS`` read after a start always shows one of the two. The OR of the enabled ``IRQ_STATUS`` bits is registered in the core
and reaches ``irq`` through a synchronizer in ``reg_clk``, three to four ``reg_clk`` cycles late.

Clocks and resets
-----------------

Clock domains
~~~~~~~~~~~~~

============  =========  ===============================  ===================================
Clock         Period     Source                           Logic
============  =========  ===============================  ===================================
``core_clk``  0.941 ns   PLL output ``u_pll/clk_out``,    the core and the four partitions
                         or ``ref_clk`` in ``test_mode``
``ref_clk``   40 ns      south pin beside the PLL         PLL reference, PLL control flops
``fe_clk``    48.876 ns  west pin                         write side of the capture FIFO
``reg_clk``   4 ns       west pin                         register port, lock status, ``irq``
============  =========  ===============================  ===================================

In the ``shift`` mode every clock port is driven at 5 ns (200 MHz), and the core domain runs
from ``ref_clk`` through the bypass mux (``u_clock_mux``).

The PLL runs at 25 MHz / ``ref_div`` x ``fb_div``, which is 1.0625 GHz with the reset values
``ref_div`` = 2 and ``fb_div`` = 85. A setting is legal when the output lies between 0.5 and
1.2 GHz, that is when ``fb_div`` / ``ref_div`` is 20 to 48 and ``ref_div`` is not zero. The
register accepts any value, and the PLL's simulation model reports an illegal setting while
enabled as an error.

Crossings
~~~~~~~~~

==============  ==========================  ==============================================
Signals         From, to                    Scheme
==============  ==========================  ==============================================
samples         ``fe_clk`` to ``core_clk``  four-entry FIFO, 3-bit Gray pointers through
                                            two-flop synchronizers
FIFO clear      ``fe_clk`` and              request and acknowledge levels, four-phase,
                ``core_clk``, both ways     through two-flop synchronizers
access request  ``reg_clk`` to              request and clear levels, four-phase, through
                ``core_clk`` and            two-flop synchronizers
                ``ref_clk``
access fields   ``reg_clk`` to              address, direction and write data,
                ``core_clk`` and            quasi-static from before the request until the
                ``ref_clk``                 acknowledge falls
acknowledge     ``core_clk`` and            acknowledge, clear acknowledge and ready, each
                ``ref_clk`` to ``reg_clk``  a flop of its own, through two-flop
                                            synchronizers
read data       ``core_clk`` and            read data, error and ``PLL_CTRL`` value,
                ``ref_clk`` to ``reg_clk``  quasi-static, held until the next request and
                                            read after the acknowledge has crossed
interrupt       ``core_clk`` to             registered level, two-flop synchronizer
                ``reg_clk``
lock            PLL to ``reg_clk`` and      two-flop synchronizer, and the core's reset
                ``core_clk``                synchronizer
PLL control     ``ref_clk`` rising to       half a period, 20 ns in ``func`` and 2.5 ns in
                falling                     ``shift``
==============  ==========================  ==============================================

The capture FIFO needs only four entries. The core reads a sample within about three core
cycles of its write, far inside one ``fe_clk`` period, and the front end sees the read pointer
back within three ``fe_clk`` edges. A sample that finds the FIFO full is dropped, which cannot
happen at the functional clock rates.

The quasi-static paths and the synchronizer inputs are bounded in the constraints with a maximum
delay of one period of the receiving clock (0.941 ns into ``core_clk``, 4 ns into ``reg_clk``,
20 ns into the falling edge of ``ref_clk``) rather than cut, so that a synchronizer gets nearly a
full period to settle.

Register bridges
~~~~~~~~~~~~~~~~

The register port answers ``ID`` and ``PLL_STATUS`` itself and sends ``PLL_CTRL`` into
``ref_clk`` and every other address into the core's register file, each through a bridge of two
halves. Each bridge has its own copy of the address, direction and write data, in flops without
reset, loaded on the edge that raises its request, and only these copies cross. A bridge raises
its next request only after its far half has launched or refused the last one, so neither a
reset of the register port nor an access to the other bridge changes a value that a far end may
still be reading. The near half raises a request level. The far half
sees it through a synchronizer, starts the access with a one-cycle pulse, and raises its
acknowledge when the access is complete, holding it until the request falls. The near half takes
the read data and error only after it has seen the acknowledge, and sends no new request before
the previous acknowledge has fallen. A ``PLL_CTRL`` write is therefore acknowledged only once the
control flops hold the new value (design review, finding R8).

A far half is not ready during its own reset and after it until it has seen the request low, and
the core bridge also needs ``lock`` (or ``test_mode``). An access to a far domain that is not
ready, or stops being ready while the access is in flight, completes with ``reg_err``. After a
reset of the register port both near halves run a clear handshake before any request leaves.
The near half raises ``clear``, the far half answers once it is idle and sees the request low,
and the near half drops ``clear`` and waits until the answer has fallen again. This closes the
case of an 8 ns ``reg_rst_n`` pulse just after a ``ref_clk`` edge (second review, finding S3).

In the register port's unit bench an access to ``ID`` or ``PLL_STATUS`` takes 1 ``reg_clk``
cycle, to a core register 6 and to ``PLL_CTRL`` 172 ns. After the acknowledge a bridge needs a
return phase (about 4 ``reg_clk`` cycles for the core and 3 ``ref_clk`` periods for
``PLL_CTRL``), and an access that arrives in it waits.

PLL control
~~~~~~~~~~~

The PLL samples ``enable``, ``ref_div`` and ``fb_div`` on the rising edge of ``ref_clk`` with
1 ns setup and hold. The four control flops in ``acq_clocking`` therefore load on the falling
edge, so all 13 bits change on one edge, half a period (20 ns, or 2.5 ns in ``shift``) away from
every sampling edge (design review, finding R9). A flop launched on the rising edge would
change about 70 ps after it at FF, against 1 ns of hold.

A change of ``PLL_CTRL`` runs as follows.

#. The host writes ``PLL_CTRL``. The write is acknowledged once the control flops hold the new
   value.
#. The PLL samples the value on the next rising edge of ``ref_clk`` and drops ``lock``.
#. With ``lock`` low the core domain enters reset two ``core_clk`` edges later. Every core
   register returns to its reset value, a running capture or search is lost, and core accesses
   complete with ``reg_err``. Lock is low before the acknowledge reaches the host, so every core
   access after it completes with ``reg_err`` until ``PLL_STATUS`` shows ``lock`` and
   ``core_ready`` again.
#. The PLL raises ``lock`` after 16 reference edges with unchanged settings (640 ns in the
   PLL's simulation model), and the core leaves reset two ``core_clk`` edges later.
#. The host polls ``PLL_STATUS`` until ``lock`` and ``core_ready`` are both 1, and then
   programs the core registers again.

A write of the value ``PLL_CTRL`` already holds leaves lock and the core as they are. A write of
``enable`` = 0 stops the core clock. The core domain then stays frozen rather than
reset, but ``lock`` is 0, so the register port answers every core access with ``reg_err`` at once
and ``PLL_CTRL`` stays reachable. When the PLL is enabled again, the missing lock resets the core
before it runs.

Resets
~~~~~~

``rst_n`` resets the core and reference domains, ``fe_rst_n`` the capture domain and
``reg_rst_n`` the register port. Every domain has its own reset synchronizer of two flops
without reset, and every functional flop uses a synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. A reset therefore reaches its domain two clock edges after the pin
falls and ends two edges after it rises (the core one edge later, as below), and it needs its
clock running. The core stays in reset while ``rst_n`` is low and while the PLL reports no lock. Both conditions are combined in
front of the core's reset synchronizer, which thus also serves as the lock synchronizer of the
core domain.

The synchronized core reset passes one more flop before it reaches its users. There are four of
them, one beside each group: ``u_west_reset`` for the register port and the capture FIFO,
``u_spine_reset`` for the spine's units, ``u_upper_reset`` for ``u_corr0`` and ``u_corr1`` and
``u_lower_reset`` for ``u_corr2`` and ``u_corr3``. All have the same depth, so every core unit
leaves reset on the same edge, three core clock edges after ``rst_n`` rises. In test mode the
stage is bypassed, so that the reset pin reaches the flops directly in scan capture.

Each side of the capture FIFO passes its reset to the other side as a clear request. A side's
reset sets its request flop, and the other side answers by clearing its own pointer and raising
an acknowledge. The side that was reset moves no sample and keeps its request up until it has
seen the acknowledge rise and fall again, so both sides restart from empty however short the
reset was. This closes the case of a 40 ns ``rst_n`` pulse between two ``fe_clk`` edges (design
review, finding R7, and second review, finding S4). The write pointer clears one ``fe_clk``
cycle after the front end's request rises, so the core sees the request, and stops reading,
before it can see the multi-bit jump of the pointer. When the core side answers a request from
the front end, it tells the snapshot, which ends a running capture with ``capture_lost``.

=============  ========================================  ========================================
Reset          In mid-traffic                            First cycle after the reset ends
=============  ========================================  ========================================
``rst_n``      The reference and core domains reset,     ``PLL_CTRL`` accesses complete with
               ``PLL_CTRL`` and the core registers       ``reg_err``. A core access completes
               return to their reset values, and a       with ``reg_err``, or normally once the
               running capture or search is lost. A      core has left reset. The reference
               register access in flight to either       domain is ready after at most three
               domain completes, with or without         ``ref_clk`` edges, and the core about
               ``reg_err``, and has no effect after the  three ``core_clk`` cycles after lock,
               reset. The capture FIFO clears through    which is at once if the PLL settings did
               its handshake, and every sample from two  not change. Samples are accepted again
               ``core_clk`` edges after ``rst_n`` falls  at most six ``fe_clk`` cycles after the
               until the handshake ends is dropped.      core leaves reset, and a capture started
                                                         before then begins with the first sample
                                                         accepted.
``fe_rst_n``   The capture side clears its pointer, and  The sample is dropped. Samples are
               the core side clears its own in answer.   accepted again about six ``fe_clk``
               A running capture ends with               cycles after the capture domain leaves
               ``capture_lost`` and the capture-lost     reset. A capture started while
               event. The core and the register port     ``fe_rst_n`` is low, or within six
               are not affected.                         ``fe_clk`` cycles after the capture
                                                         domain leaves reset, may end at once
                                                         with ``capture_lost``.
``reg_rst_n``  The register port returns to idle with    The access waits for the clear
               ``reg_ack`` and ``irq`` low. An access    handshakes (about 8 ``reg_clk`` cycles
               in flight is not acknowledged, and may    for the core, 6 ``ref_clk`` periods for
               or may not take effect in its far         ``PLL_CTRL``) and then completes
               domain, but always before the next        normally. ``ID`` and ``PLL_STATUS``
               access.                                   answer at once.
=============  ========================================  ========================================

The minimum reset widths in the interface document are two periods of each domain's clock,
because a reset pulse must be seen low on a rising edge of that clock. ``rst_n`` covers four
``ref_clk`` periods, so that the PLL has dropped lock before ``rst_n`` rises whenever ``PLL_CTRL``
held another value. A shorter ``rst_n`` pulse
resets the core but may miss the reference domain, which then keeps its ``PLL_CTRL`` value.

Test mode and scan
~~~~~~~~~~~~~~~~~~

``test_mode`` selects ``ref_clk`` for the core domain, takes every domain's reset straight from
its pin around the reset synchronizers, and enables every clock gate. Scan chains are built per
clock domain with at most about 1,500 flops each, and no chain ends on the first stage of a
synchronizer, so a capture of an asynchronous input never drives a scan output directly. The top
has 22 chains. Chains 0 to 15 run through the partitions (four in each), 16 to 18 through the
top's core domain, and one each through the reference, register port and capture domains. The
chain numbering is in the interface document. The unit estimates under Size give a partition about
4,800 flops, which is about 1,200 a chain over its four chains. The RTL ties ``scan_out`` low, and
the chains are stitched in the flow (see Scan below).

Floorplan, clock tree and power
-------------------------------

Both levels are built by OpenROAD-flow-scripts from the project's Makefile. The partition is
hardened first and enters the top as a macro, four times. Each level has one ``config.mk`` with
its settings by stage, and Tcl hooks that find macros and ports by query for pin placement,
macro placement and the power grid.

Partition
~~~~~~~~~

Utilization is the area of cells, taps and macros over the core area, and the target is 54 %.
The eight SRAMs take 5,618 um\ :sup:`2`. At the estimate of 26,000 cells the cells take about
3,400 um\ :sup:`2`, so the core needs about (5,618 + 3,400) / 0.54 = 16,700 um\ :sup:`2`. Its
height is set by the SRAM columns (2 x 42 = 84 um) and a strip of 19 um along the bus edge,
which gives a core of 162 x 103 um and, with a 1.08 um margin all round, a die of
164.16 x 105.30 um.

The real RTL synthesizes to about 52,000 cells, twice the estimate, and placed on the
162 x 103 um outline at 73.9 % (``runs/corr_place_2.rst``). The outline is therefore sized from
the measured area of that placement: cells 6,693 um\ :sup:`2`, taps 42 um\ :sup:`2` and the
SRAMs 5,618 um\ :sup:`2` over 0.54 ask for 22,876 um\ :sup:`2`. Keeping the planned proportions
on the grid (44 M6 pitches wide, 447 rows high) gives a core of 190.08 x 120.69 um and a die of
192.24 x 122.85 um, on which the partition places at 54.1 % (``runs/corr_place_3.rst``). The
strip under the SRAM columns grows to 36.7 um. The outline is fixed again from the final area at
RTL freeze.

The SRAMs have all their pins on one edge on M4, and their supply rails run on M4 too, so M5
must cross them and no macro is ever turned by 90 degrees. They stand in four columns of two,
flush with the north edge of the core, two columns at the west end (mirrored, MY) and two at the
east end (R0), so that every pin edge faces the datapath in the middle. The outer column of each
end faces the back of the inner one, so a 4.32 um channel without cells between the two columns
carries those pins up to M5 and M6. The strip along the south edge, under the columns, holds the
ingest and the peak unit next to the bus edge, and the butterflies sit in the centre.

In its own R0 view the partition has all 283 signal pins on the south edge, which faces the
spine, on M5 on every fourth track (0.192 um). The group is 54 um wide and centred, with ``clk``
in the middle. West of it lie the test, status, result and reset pins and the short command
fields (152 pins), east of it the NCO phase and step and the broadcast bus (130 pins). The
lower partitions are mirrored about the x axis, which keeps the pin order along x, so the top
sees the same order on all four.

Signals route on M2 to M6. The grid has M1 and M2 rails, M5 straps (0.12 um on a 2.16 um pitch)
and M6 straps (0.288 um on a 4.32 um pitch). The M6 straps are the partition's supply pins, and
the top joins them from M7. Each SRAM gets its own M5 straps, which drop onto its M4 rails.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``52a5431``, the last change to ``rtl/`` (one register stage of the
core reset beside each group of users). Coverage then stood at 99.2 % of lines and 98.9 % of
branches at the top and 99.4 % and 99.2 % in the partition, over the 90 % goal. From here on an
RTL change needs a reason from a report, a review or a failing test, written in its commit.
One change followed. The partitions' ``st_idle`` output was read by nothing at the top,
because the scheduler already learns that a search has ended from the result table
(``settled``), so the output and its register were removed from ``corr_ctrl``. The bench
models in ``models/`` are not RTL.

Outline at freeze
~~~~~~~~~~~~~~~~~

At RTL freeze both outlines are derived again from the routed partition of the first full
pass (``runs/corr_route_1.rst``). Its cells, taps and macros take 12,849 um\ :sup:`2` (cells
7,173, taps 58, SRAMs 5,618), which is 56.0 % of the 190.08 x 120.69 um core. The clock tree,
the scan enable tree and 2,320 hold buffers account for the growth from 54.1 % at placement.
At 54 % the core needs 12,849 / 0.54 = 23,795 um\ :sup:`2`. We keep the width of 44 M6 pitches
(190.08 um), so that the pin group, the SRAM columns and the west column of the top keep their
geometry, and give the south strip the rest: 23,795 / 190.08 = 125.2 um, rounded up to 464 rows
of 0.27 um. That gives a core of 190.08 x 125.28 um (53.96 %) and a die of 192.24 x 127.44 um.

The top follows from the partition by the formula below: H = 2 x 127.44 + 105.6 + 2 x 1.08 =
362.64 um and W = 1.25 x H = 453.30 um, which leaves a west column of
453.30 - 2 x 192.24 - 10.8 - 2 x 1.08 = 55.86 um. Scaling both sides of the partition instead
would have given a west column of 41.1 um, too narrow for the PLL and its 8 um keep-out.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Die area
     - Core, utilization
   * - partition
     - 192.24 x 127.44 um
     - 24,499 um\ :sup:`2`
     - 190.08 x 125.28 um, 54 %
   * - top
     - 453.30 x 362.64 um
     - 164,385 um\ :sup:`2`
     - 451.14 x 360.48 um

The first full pass was built on the earlier outlines (192.24 x 122.85 um and
441.774 x 353.43 um). The next build uses these.

Top
~~~

The die is a 1.25:1 rectangle. With the partition w x h, the spine height s, the channel c
between the left and right partitions and the core margin m, the outline is

.. code-block:: text

   H = 2 h + s + 2 m
   W = 1.25 H
   west column = W - 2 w - c - 2 m

The spine is the snapshot SRAMs and a 10.8 um channel to each partition row
(s = 84 + 2 x 10.8 um), c is 10.8 um and m is 1.08 um, so every channel stays under the 12 um
limit. For the 192.24 x 122.85 um partition this gives a die of 441.774 x 353.43 um and a west
column of 44.3 um (``runs/top_place_2.rst``).

``u_corr0`` and ``u_corr1`` stand above the spine (R0) and ``u_corr2`` and ``u_corr3`` below it
(MX), so every bus edge faces the spine. The three snapshot SRAMs (33.25 x 84 um) stand
unrotated at the spine centre. The first is mirrored and faces east, the second faces west
across the broadcast logic between them, and the third stands back to back with the second and
faces the result and code logic east of it. The result table stands one SRAM gap (21.6 um) east
of the third snapshot SRAM, facing west, where the result logic gathers under the east
partitions' pin groups (``runs/top_place_2.rst``, run B).

On the outline of freeze the west column is 55.86 um wide, and with the east pair flush with
the core's east edge the west pair stood 19.86 um from the PLL, a channel over the 12 um limit
(``runs/top_route_2.rst``). The partition pairs and the spine therefore stand 8.64 um in from
the core's east edge, five times 1.728 um, the common period of the placement sites (0.054 um)
and the vertical tracks of M3, M5 and M7, so every macro keeps its place on the tracks. The
channel to the PLL is then 11.22 um, and the east edge faces only the die edge, which makes no
channel. The PLL's 8 um keep-out leaves 3.2 um of cells beside the west pair.

The PLL (36 x 28 um) sits in the south-west corner of the core, its pins on its east edge facing
the west column. A placement blockage keeps every cell 8 um away from it, and an obstruction on
M1 to M7 keeps signals off it. ``ref_clk`` is on the south edge just east of the keep-out. The
reset, sample, register port and interrupt pins are on the west edge on M4, centred on the
spine. The test ports are on the south edge under the channel between the lower partitions,
where the chains of ``u_corr2`` and ``u_corr3`` start and end. The top routes signals on M2 to
M7, on M7 also over the partitions, and power on M8 and M9.

Clock tree
~~~~~~~~~~

``core_clk`` leaves the PLL in the south-west corner, passes the bypass mux beside it and runs
up the west column to the centre of the spine. There it splits into the legs to the four
partition clock pins and the spine's own tree. The insertion delay from the PLL pin to any flop
or SRAM must stay under 595 ps, with 100 ps of skew across both levels. The requirements warn
against a long unshared tree, so the trunk is shared by every sink up to the spine centre, and
the two sides split only there.

=================================================  ===============  =========================
Segment (SS)                                       Budget           Trial on the first pass
=================================================  ===============  =========================
PLL pin to the bypass mux output                   50 ps            46 ps
Trunk to the spine centre, three BUFx12f           130 ps           133 ps
Legs to the four partition clock pins              110 ps           108 ps
Partition tree, clock pin to its flops and SRAMs   200 ps           166 to 323 ps
Spine: root buffer, delay line and its tree        the partitions'  512 to 582 ps in all
                                                   flops' mean
                                                   and 20 ps
Any sink, from the PLL pin                         595 ps
=================================================  ===============  =========================

The trial ran the hooks on the first pass's placed top with the routed partition's views and
placement parasitics. Its partition tree path still had the SRAMs 100 ps behind the flops,
which the next build of the partition removes.

The tree is built in three steps.

* Ahead of the tree builder, ``flow/acq_top/clock_trunk.tcl`` lays a trunk of BUFx12f from the
  mux output up the west column and east along the spine to the centre of the spine's sinks,
  one buffer every 90 um. The tree builder then roots its tree there. Its own repair of the long
  root wire had put two buffers there and left the mux driving 46 um with a 136 ps edge.
* The partition clock pins and the SRAM clock pins leave the net before the tree is built.
  The partition pins get an H of their own from the trunk's end: a leg root halfway between
  the two columns of pins and one BUFx12f on each column, which drives the pin above and the
  pin below it. All four legs are then equal, so one partition budget holds in all four
  placements. The point halfway between the columns lies on a snapshot SRAM, so the leg root
  stands north or south of it in the spine's channel, where both legs gain the same length.
  On the second pass it stood beside the SRAM on the line between the columns instead, and the
  east legs came out 17 ps longer than the west ones.
* After the tree, ``flow/acq_top/clock_plan.tcl`` moves the spine's tree behind a line of BUFx8
  at its root until its free flops are clocked with the partitions' flops, at the clock pin
  arrival plus the mean latency of the partition's registers. The slow view's session writes
  that mean beside the view (``acq_corr_slow.latency``), because the view itself gives only
  the shortest and longest tree paths. The target lies 62 ps after that point. The placement
  estimate makes the spine's many short tree wires slower than they route, more than the legs'
  few long ones, and on ``runs/top_route_6.rst`` the routed spine came out 41 ps early against
  the partitions. Its buffers also speed up more from SS to FF than the partitions' wire-heavy
  paths, so the spine stands about 20 ps after the partitions at SS, where the skew holds at
  both corners (``runs/signoff_7.rst``). Their midpoint lay 18 ps above the mean on the build of
  ``runs/corr_route_3.rst``, and a spine balanced to it was clocked that much late. Each clock gate, each SRAM clock
  buffer and each subtree whose flops sit more than 20 ps off the spine's mean is then fed from
  the line tap that brings its sinks to the mean, through a buffer at the tap and one beside it.
  Gated branches are therefore balanced without chains of delay buffers. The feeds load the
  taps, so the line then loses its last buffer while the spine's flops are more than half a
  line step (about 10 ps) late.

The reference clock's tree is the tree builder's, with one change. The tree builder put the
PLL's reference pin and the clock mux, at the south end of the west column, on the same nets as
the reference-clock registers 160 um north of them, which then saw a 63 ps edge at TT against
the 60 ps limit (``runs/top_route_4.rst``). The clock plan moves every register that lies more
than 40 um from the other sinks of its net onto a BUFx8 at the registers' centre.

The split costs on-chip variation. A path between a spine flop and a partition flop shares only
the trunk, which ends about 180 ps from the PLL pin at SS. The partition side has the legs and
the partition's tree to its registers' mean, about 110 + 200 = 310 ps of its own, and the spine
side its line and tree, about 330 ps, since the spine stands about 20 ps after the partitions'
mean. With 5 % early and late derates on both sides that is about 0.05 x (310 + 330) = 32 ps
of setup and of hold that the repair must cover, against nearly nothing for paths inside one
side.

Both levels build their trees with SLVT buffers (BUFx4, BUFx8 and BUFx12f) and estimate clock
wires on M5, whose resistance is a third of the platform's default clock wire. Global routing
keeps the top's clock nets on M4 to M7, where that estimate holds. The first pass routed them
mostly on M2 and M3.

In the partition the SRAM clock pins are taken off the clock net before the tree is built and
hung on the register tree afterwards, because the tree builder otherwise puts them on a macro
tree of their own, clocked well ahead of the flops. Each SRAM gets a buffer of its own beside
its clock pin, fed from the net one level above the nearest leaf. Straight on the leaf they
arrived 200 ps after the flops with a slow edge (``runs/corr_cts_1.rst``). One level up they
still arrived 20 to 80 ps after the registers' mean, and the SRAMs' 50 ps of hold then cost
about 600 hold buffers on the engine's write paths. Moving each SRAM buffer further up its
branch, or feeding it through a small buffer at a higher tap and ordering the scan chains by
clock leaf as well, took about half of the partition's hold buffers away. The second form
passed the partition's sign-off, but it moved the partition's clock pins earlier against the
top's tree, and the skew across both levels came to 122 ps at SS (``runs/corr_route_5.rst``,
``runs/corr_route_6.rst``, ``runs/signoff_10.rst``). The buffers therefore stay one level above
the leaf until the top's tree is balanced to such a partition. At the top the
bypass mux is put beside the PLL's output after global placement and held there once
legalized, so that the trunk starts at the corner (``runs/top_cts_1.rst``).

After the tree the hook reads the flow SDC again with the tree built, so that the port delays
follow the mean clock arrival, and repairs setup and hold before routing.

Clock plan of the 2.1 attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 was to bring in a partition whose SRAM clock buffers are fed through a BUFx4 at a
higher tap of its tree and whose scan chains are ordered by clock leaf, with a leakage stage
that swaps SLVT logic cells with slack to spare to LVT. That partition passes its sign-off with
973 hold buffers in all (2,077 in release 2.0), no router marker, 7,013.6 um2 of cells and
54.250 mW (``runs/signoff_11.rst``). Its earliest clock pin is then an SRAM 38.5 ps before its
registers' mean, and the top could not be balanced to it within the 100 ps of skew across both
levels, so the flow stays at release 2.0. The partition wrote its latency as a window (mean,
earliest and latest register or SRAM pin from ``clk``), and the top aimed its spine after the
earliest pin:

====================================================  ==================  ==================  ==================
Figure (routed, SS)                                   Release 2.0         ``signoff_11``      ``signoff_12``
====================================================  ==================  ==================  ==================
Spine aimed after                                     the partitions'     their earliest pin  their earliest pin
                                                      mean, 21 ps         and 25 ps           and 13 ps
Partition clock pins, from the PLL pin                283 ps              291 ps              269 ps
Partition window from ``clk``: earliest, mean,        about 197, 202,     164.3, 202.8,       164.3, 202.8,
latest                                                271 ps              239.5 ps            239.5 ps
Partition sinks, from the PLL pin                     480.0 to 555.3 ps   454.7 to 530.1 ps   435.2 to 506.7 ps
Top's own sinks, from the PLL pin                     497.5 to 570.2 ps   493.0 to 558.5 ps   474.0 to 542.5 ps
Skew across both levels, SS and FF                    90.2, 89.5 ps       103.8, 73.5 ps      107.3, 75.5 ps
====================================================  ==================  ==================  ==================

Two things limit it. The partition's own sinks spread over about 71 ps at SS, and the top's
over 65 to 69 ps, so the two windows must overlap within about 30 ps. And the legs, whose
estimate was the same on both builds, routed 22 ps apart (291 and 269 ps at the partition clock
pins), while the top's latest sink moved 16 ps earlier, near the 12 ps that the new aim
intended. A further attempt needs the
legs' routing held (their layers fixed, or the legs measured after global route and the spine
aimed then), or a partition whose SRAM pins stand no earlier than its earliest registers. The
review of this plan (design review, Clock plan of release 2.1) found its OCV figures wrong,
and the figures above are corrected.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is launched or captured by a register of the top near the bus edge (the
pair register of the broadcast, the command registers and the result registers). Port delays
count from the mean clock arrival at the partition's own registers, so they already include the
partition's own 200 ps of insertion, and they must hold in all four placements. The broadcast,
command and scan inputs are registered next to the bus edge, where the port buffer, the wire and
the register's setup take well under 200 ps, so the top gets most of the period there. ``rst_n``
and ``test_mode`` reach the clock gates through logic and keep 40 %, 376 ps: given 565 ps,
``rst_n`` missed by 45 ps at the transform's clock gate after global routing
(``runs/corr_route_3.rst``). Outside the partition an input path is
the top register's clock-to-output (about 60 ps at SS), up to 300 ps of buffered wire from the
scheduler to the far partition, and half of the 100 ps skew, so about 410 ps. We give it 60 %
of the period, 565 ps, which leaves the partition 941 - 28 - 565 = 348 ps from the pin to its
first register. The scan inputs come the same way from the top's ``scan_in`` pins on the south
edge, and share that budget. Result and status outputs are registered inside, and the top's
result and status registers take 40 % of the period outside, 376 ps, which leaves the
partition 537 ps from its registers to the pin. Scan outputs are different, because the top
registers them nowhere. Each runs across the die to one of the top's ``scan_out`` pins, whose
own budget is 20 % of the period (188 ps), so the wire of up to 300 ps and that budget need
about 490 ps outside. They get 60 %, 565 ps, and the partition keeps 348 ps for its last scan
flop and the port buffer. Given 376 ps, as every output had at first, ``scan_out[0]`` of
``u_corr0`` missed by 54 ps at the top (``runs/top_route_4.rst``). For hold, the top's registers launch no
earlier than the partition's mean arrival and change about 30 ps later at FF, so inputs may
change at 0 ps. The top's capture registers may be clocked up to the 100 ps skew limit after the
partition's mean, less about 30 ps for the port buffer and wire at FF, so outputs must hold for
70 ps.

In ``shift`` the scan ports are the only ones timed, and they cross the die at both ends. The
partition keeps 40 % of the 5 ns at each end, so inputs get 2,000 ps outside and outputs
3,000 ps, which covers the top pins' own 1,000 ps and the wire. With 1,000 ps for outputs, the
top's own budget alone filled the partition's, and all four ``scan_out[0]`` missed by 113 to
234 ps.

=========  ==================  ===============================================
Mode       Input (min, max)    Output (min, max)
=========  ==================  ===============================================
``func``   0, 565 ps (60 %)    -70, 376 ps (40 %), scan outputs 565 ps (60 %)
``shift``  0, 2,000 ps (40 %)  -70, 3,000 ps (60 %)
=========  ==================  ===============================================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

Constraints
~~~~~~~~~~~

Clocks have 28 ps of setup and 8 ps of hold uncertainty, and cells and nets 5 % early and late
derates. The SRAMs have only a typical view, so they get 10 %, and every timing figure that
rests on them is an estimate. In ``func`` the top holds ``test_mode`` at 0 by case analysis, so
that the bypass mux passes the PLL, and both levels hold ``scan_en`` at 0, because it is 0 in
functional operation. Left free, it was timed as a 941 ps path to every scan flop and stopped the
top's timing-driven placement (``runs/top_place_2.rst``). In ``shift`` both are held at 1 and every
clock runs at 5 ns, so the scan paths are timed there. The bypass mux's output is then a clock
of its own, ``core_clk`` generated from ``ref_clk``, as the PLL's output is in ``func``: the
core's registers sit behind the core's tree, about 0.5 ns after ``ref_clk``'s own registers,
so each scan port is budgeted against the clock of the chain it serves (chain 19 on
``ref_clk``, chains 0 to 18 on ``core_clk``). Timed as one clock, 21 of ``ref_clk``'s
registers stood 0.50 ns from its mean, twice the 5 % of the shift period that sign-off allows
(``runs/top_route_2.rst``). Paths between the two keep full setup and hold checks, since both
come from one edge. ``rst_n`` is held at 1 in ``shift``: the tester keeps the reset inactive
while it shifts, since with the synchronizers bypassed a reset would clear the chains. From the clock tree on, the flow reads
its own SDC (``constraints/*_flow.sdc``), which is the functional one with ``scan_en`` free and
its setup left to the shift mode. Hold repair then covers the scan inputs too, which is where
most of the partition's 2,100 hold buffers go. Crossings
between ``core_clk``, ``fe_clk``, ``reg_clk`` and ``ref_clk`` are bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, each with its reason, and never cut by a
clock group. The flops that drive the PLL's control pins are timed as ordinary falling-edge paths
against the PLL's 1 ns setup and hold.

Timing ECO
~~~~~~~~~~

The last violations of each level are mended on its routed database by a stage of its own
(``flow/common/eco.tcl``, ``make acq_corr-eco`` and ``make acq_top-eco``), between detailed
routing and the final stage.
A first session (``flow/common/eco_report.tcl``) extracts the routed top with the flow's
extraction rules, writes the SPEF and times it in the slow and the fast corner each, as
sign-off times them. On the second pass that reproduced sign-off's figures to the hundredth of
a picosecond (setup -20.23 ps, fast-corner hold -12.48 ps and the ten slew misses), and on the
partition of ``runs/corr_route_3.rst`` it gave sign-off's -10.03 ps. The ECO session reads that
SPEF into both corners. It first moves each register that the tree builder left on a branch net,
beside the buffers of the next level, to the nearest of those buffers, because such a net also
carries the SRAM clock buffers hung on after the tree and its slow edge broke the clock slew
limit at one partition register. It then runs the design repair (slew and capacitance,
10 % margin), setup repair (5 ps) and hold repair (8 ps). It legalizes the new and resized
cells while every other cell stays locked. An incremental global route gives the changed nets
new guides, only those nets lose their wires, and the detailed router routes them around the
others. A last session extracts and times the result again, and writes nothing back.

The extraction must stay out of the session that writes the database. It reorders every wire
that it reads and drops the detailed router's patches on the way, so on ``top_route_3``, where
the ECO extracted its result before writing it, the final DEF carried no patch and sign-off's
DRC found 14,305 M2 enclosures of V1 too small. The same first extraction had stripped the
patches from the old wires too, which is why the router then read them as over 100,000
violations and the stage routed every net again, for 71 minutes. On the flow's small example
design the reordering took all 507 patches out of the wires, and the stage as it now stands
kept the old patches, routed 29 hold buffers to no violation and ended with 531.
The route stage keeps its database as ``5_route_pre_eco.odb``, which the ECO reads, so the
stage can be run again when its script or margins change.

The top runs the script a second time on the first round's result and extraction, and then a
third round of its own (``flow/acq_top/eco_ports.tcl``, ``make acq_top-eco-ports``), which
legalizes its edits and routes them with the routing steps that the two scripts share
(``flow/common/eco_route.tcl``). Two misses remained after the second round
on ``signoff_7``. The design repair judges a long net by its own wire estimate, and it counted a
net 1 ps over the slew limit in the extraction as repaired without changing it. The third round
therefore sizes up the driver of every net still over the limit, one size at a time, until the
extraction meets it with the 10 % margin. The top's hold repair also works from the partitions'
timing views, in which the status and result outputs change long after the budget's 70 ps, so
the top met its own hold while the budgets failed by up to 20 ps at SS. In the third round each
timed port of each partition gets, at the slow corner only, the time that its budget gives: an
output's arc from ``clk`` is assigned the delay that puts its arrival at the mean register
arrival plus 70 ps (or at the budget's setup time for the maximum), and an input's setup and
hold checks are assigned the values that put its required times on the budget. The round then
runs the setup and hold repair with the ECO's margins. The views on disk and sign-off's timing
are unchanged by this, so the budgets and the top's own timing are each still checked on their
own. On ``signoff_8`` this cost 207 cells, almost all hold buffers on result and status
paths into the spine, and the worst budget margin went from -20.2 ps to +8.0 ps.

Before its hold repair, the third round also lowers the minimum delay of each of the top's own
core clock input ports by the lead of its launch over the partitions' registers. Flat timing
counts a port's delay from the register nearest the mean arrival of all registers, which is a
partition register, while the top alone counts it from one of its own, later in the tree. On
``signoff_13`` a scan input whose first flop sits at the end of the spine's delay line missed
hold by 13.4 ps in flat timing that way, and passed in the top alone. The round takes the
partitions' registers at each clock pin's early arrival plus the views' mean latency, scaled as
the early arrival is. It starts from the second round's result, kept in that round's folder, so
it can run again.

Scan
~~~~

Synthesis may not use ``DFFHQx4``, which has no scan twin. After the floorplan every ``DFFHQN``
and ``DFFLQN`` is swapped for the ``SDFH`` or ``SDFL`` of the same drive and threshold, with
``SE`` on ``scan_en``. After global placement the flops are stitched by location. A partition's
flops are cut into four strips from west to east, one chain each, and each chain runs north
through the west half of its strip and back south through the east half, so that both ends lie
near the scan pins. ``SDFH`` has only ``QN``, so a chain inverts at every flop. A chain whose
last flop is a synchronizer's first stage is rotated until it is not, since the stages of one
synchronizer lie side by side and the first pass ended chain 20 on ``stage1[2]`` after a single
turn. Each ``scan_out`` leaves through a BUFx4 of its own next to its pin, in place of the tie
that the RTL gives it. In ``func`` each scan output is timed against the clock of its own
chain, as its scan input is.

Power
~~~~~

The static IR drop limit is 3 % per core rail, and the drops of the two levels add, so the top
takes 2 % and a partition 1 %. ``VDD_PLL`` has its own 2 % and is never joined to ``VDD``. The
partitions' SRAMs alone draw 8 x 3 mW = 24 mW over 16,700 um\ :sup:`2`, which is
1.44 W/mm\ :sup:`2`, and with the logic about 1.6 W/mm\ :sup:`2`. Core bumps alternate ``VDD``
and ``VSS`` on a 35 um grid, so each rail's bumps are 50 um apart and each serves
2 x 35 x 35 = 2,450 um\ :sup:`2`, half of what a 50 um grid gives (design review, finding R11).
The M8 and M9 straps (1.6 um) are on an 8.75 um pitch, so every 16 um pad covers straps of both
rails, and each bump is modelled as a set of power sources on the straps of its own rail under
its pad. The PLL has its own bump beside it. The IR analysis counts 8 mW for each 256 x 256
SRAM, 3 mW for each 256 x 64 SRAM and 3 mW on ``VDD_PLL``.

Top power grid
^^^^^^^^^^^^^^

The top's grid has two parts. The core grid carries ``VDD`` and ``VSS`` from the M1 and M2
rails through M5, M6 and M7 up to M8 and M9 straps of 1.6 um on an 8.75 um pitch, which span
the die. The M7 pairs repeat at a quarter of that pitch (2.1875 um), so that each rail has an
M7 strap under or beside every M9 strap of its own, and each partition's M6 pins meet many M7
straps of each rail. With one pair per M9 pitch only ``VDD`` lay under its M9, and ``VSS``
current ran 3.5 um along M8 at every crossing, which read 2.41 % of drop on ``VSS`` against
1.86 % on ``VDD`` in the first pass. At half the pitch, on the second pass, sign-off's ``ir``
check read 1.79 % on ``VDD`` and 2.02 % on ``VSS``, each at the centre of an east partition,
where sign-off feeds the partition's current into its pins. No standard cell of the top saw
more than 0.67 %, so nearly all of the drop lies in the few M6 to M7 vias and strap lengths
next to that point, and the pitch was halved once more (``runs/top_route_2.rst``). M7 carries
little signal wiring at the top (546 um of 257 mm on that pass). The PLL area is the PLL and its 8 um keep-out (44 x 36 um in the south-west corner).
There the PLL grid carries ``VDD_PLL`` and ``VSS`` instead, and the core grid is kept out of it
on every layer from M5 up, so the two supplies can never touch. The PLL area is a region
voltage domain in pdngen, which is what keeps the core straps off it.

The PLL's rails are on M4, and its abstract bars M6 and M7 over the whole macro, so the PLL grid
reaches the rails with dense M5 (0.408 um straps of alternating nets on a 1.08 um pitch) and
goes up through M6 and M7 only in the keep-out. M8 and M9 in the PLL area use the core's pitch
and offset, so the PLL's bump lands on the same pattern as the core bumps. pdngen refuses a
macro grid on the PLL because of those bars (PDN-0006). The top's own M5 bar over the PLL stays
in place to keep signals off, so pdngen only builds the M5 straps in the keep-out. A hook after
pdngen (``flow/acq_top/pdn_pll.tcl``) therefore draws the M5 straps on down over the PLL's rails,
adds one row of V4 cuts on pdngen's 58 nm pitch wherever a strap crosses a rail of its own net,
and joins each M8 and M9 ``VSS`` strap of the PLL area to the core strap in line with it. Without
those joints the PLL's ``VSS`` would be an island that only the package joins, and the
connectivity check would fail on it.

Bumps
^^^^^

Core bumps alternate ``VDD`` and ``VSS`` on a 35 um grid of 13 columns and 10 rows. The rows are
centred on the die. The columns are shifted within the room the die leaves so that every 16 um
pad sits between a ``VDD`` and a ``VSS`` strap and covers two M9 straps of each rail. The PLL's
bump is the site nearest the middle of the PLL's east edge whose pad covers a ``VDD_PLL`` strap
of the PLL area. On the outline of RTL freeze that is the site over the PLL itself, whose pad
covers two of them, and the site beside the east edge, which lies outside the PLL area, becomes
a ``VSS`` bump. Each bump is modelled as four points 4 um apart along every strap of its own net
under its pad.

``scripts/bump_sources.py`` derives the sites and points from the die and core areas in
``flow/acq_top/config.mk``, the M9 straps in ``flow/acq_top/pdn.tcl`` and the PLL's size, and
writes ``signoff/acq_top_sources.toml``. It must be run again whenever one of those changes.

=========  =====  ======
Net        Bumps  Points
=========  =====  ======
VDD        64     512
VSS        65     516
VDD_PLL    1      6
=========  =====  ======

Supply checks
^^^^^^^^^^^^^

The placed-database check feeds each supply at its block pins or, where it has none, at the
bump points of the level's sources file. A net fed at bumps must be free of opens from its top
layer (``check_power_grid -dont_require_terminals``), and every bump point must land on an M9
wire of that net. A removed strap leaves bump points on no wire, and a missing row of V4 cuts
leaves the PLL's supply pins open, and either fails the check.

The flow's final report runs OpenROAD's own IR analysis, which stops on M8 and M9 because the
platform gives them no resistance (PSM-0021). ``PRE_FINAL_REPORT_TCL`` sets them to the
extraction rules' 8.4 and 8.9 mohm/um (``set_layer_rc``).

Static IR estimate at placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We estimated the static drop on the placed top with OpenROAD's ``analyze_power_grid``, fed at
the bump points of ``signoff/acq_top_sources.toml`` (one 0.2 um square each). The corner is
typical at 0.7 V, with the standard cells' Liberty power at default activity. Each 256 x 256 SRAM
counts 8 mW, the 256 x 64 SRAM 3 mW and the PLL 3 mW. The partitions' abstracts carry no power,
so each counts 1.6 W/mm\ :sup:`2` over its outline (37.8 mW). The tool puts a macro's whole
current on one node at its centre, so the worst points lie at the partitions' centres and the
PLL's. That is pessimistic for the partitions, whose own grid spreads the current.

==========  =========  ==========  ========  =====
Net         Power      Worst drop  Drop      Limit
==========  =========  ==========  ========  =====
VDD         186 mW     9.5 mV      1.36 %    2 %
VSS         189 mW     11.2 mV     1.61 %    2 %
VDD_PLL     3 mW       7.3 mV      1.04 %    2 %
==========  =========  ==========  ========  =====

The standard cells draw only 10 mW of it. At five times the default input activity they drew
15 mW and the ``VDD`` figure did not move (1.36 %), since the partitions dominate. This is an
estimate at placement. Sign-off's own ``ir`` check runs on the routed layout with the workload's
power and the kit's resistances.

Sign-off's own analysis of the routed top, with the workload's power and the partitions at
54 mW each, gives ``VSS`` 2.41 % at ``u_corr2`` and passes ``VDD`` and ``VDD_PLL``
(``runs/top_route_1.rst``).

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The Python model in ``model/`` is bit-exact with the RTL and is written unit by unit:
``corr_ingest.py``, ``corr_fft.py`` and ``corr_peak.py`` for the partition (joined in
``corr.py``), ``codes.py`` and ``fold.py`` for the reference, and ``search.py`` for windows,
bins, tags, ring order and the result word. ``acq_model.py`` joins them and computes the result
ring of a whole search from the captured samples and the register values, adding no arithmetic
of its own. ``model/gen_cases.py`` writes the top-level bench cases into ``tests/cases/``.

Detection study
~~~~~~~~~~~~~~~

Design review finding R2 showed that fixed halving in every stage loses the correlation. The
test ``tests/model/test_detection.py`` holds the bit-exact model against the same correlation
in double precision, which is exact for these integers, with the same samples, wipe-off table,
block sums and reference blocks. Every trial is a GPS P-code snapshot of 49,152 samples,
PRN 3, window start at code sample 246,913,578, a true lag drawn between 16 and A(B) - 16 with
a random fraction of a block, and a 1,500 Hz carrier with a random phase matched by the bin's
step. Noise is complex and white, quantized at one sigma. A detection is a largest peak within
one block of the true lag. There are ten trials a point, with fixed seeds.

=====  ============  ===============  ================  ===============
B      C/N0 dB-Hz    Bit-exact model  Exact arithmetic  Same largest lag
=====  ============  ===============  ================  ===============
1      62            10               10                10
1      56            4                4                 10
2      62            10               10                10
2      56            5                5                 10
16     62            10               10                10
16     56            10               10                10
64     62            10               10                10
64     56            8                8                 10
=====  ============  ===============  ================  ===============

The test passes when exact arithmetic finds every trial at 62 dB-Hz and the model finds every
trial that exact arithmetic finds. The 56 dB-Hz figures are printed but not checked. In all 80
trials the model's largest peak lies at exactly the lag of the exact correlation's largest
peak, misses included, so the block floating point costs no measurable detection at these block
sizes. ``python3 -m unittest discover -s tests/model`` runs it with the other model tests.

Unit benches
~~~~~~~~~~~~

Every unit bench compares its RTL with the unit's model bit for bit.

=================================================  ==============================================
Command                                            Checks
=================================================  ==============================================
``python3 tests/unit/engine/run.py``               ``corr_fft``, 13 cases including the stage-0
                                                   overflow pair, all zero, impulses and full
                                                   scale, cycle counts
``python3 tests/unit/partition/run_ingest.py``     ``corr_ingest`` at ten block sizes with random
                                                   gaps, short counts and reference loads
``python3 tests/unit/partition/run_partition.py``  ``acq_corr`` over four windows, a reset in a
                                                   hypothesis, the intervals between results
``sh tests/unit/codes/run.sh``                     code models against ICD-GPS-200 and the
                                                   thesis, then 16 windows of ``acq_codegen`` and
                                                   ``acq_fold``
``python3 tests/unit/search/run.py``               snapshot, scheduler and ring with stand-in
                                                   partitions, aborts, a four-state run under
                                                   Icarus
``make -C tests/unit/host``                        register port, clocking and capture FIFO,
                                                   conflict rules, resets at many phases
=================================================  ==============================================

The partition's unit bench passes with the retimed engine and the beat count, and measures the
intervals used under Cycle budget.

Top-level testbench
~~~~~~~~~~~~~~~~~~~

The self-checking testbench ``tb/acq_tb.sv`` drives ``acq_top`` only through its ports, the way
a host and a front end would. It was written from this document and the interface document by
someone other than the RTL's authors. Every check compares what is seen at the ports and
registers with a value that these documents state, or with the result words of a case in
``tests/cases/``. The sign-off command runs it once per ``+test`` argument with
``+period_ns=40``. ``fe_clk`` runs at its real period in the workload and at 8 ns elsewhere to
shorten the captures.

=================  ==============================================================  =========
Run                Checks                                                          Wall time
=================  ==============================================================  =========
``workload``       GPS P-code, two windows of two rounds, every clock at its real  2.3 s
                   period, results and both figures (R3)
``b3i``            B3I window that wraps the code period, gaps in ``fe_valid``     0.8 s
``blocks``         B = 1 with idle beats, B = 3 with hypotheses waiting in the     1.3 s
                   partition's queue, B = 5 with two ingest words in one bank
                   (R6)
``long_blocks``    B = 47, 48, 49 and 64, ``WINDOW_ADVANCE`` and the lag limit     4.3 s
                   (R1)
``ring``           264 results into the 256-entry ring with a reader that starts   6.4 s
                   late and then reads slowly (R5, S1)
``week_end``       a window across the end of the GPS week (R10)                   0.6 s
``strong``         every sample at level 3, transform near full scale              0.5 s
``resets``         each reset alone in mid-traffic, with an access or a sample in  2.5 s
                   the first cycle after it (R7, S4)
``pll``            ``PLL_CTRL`` writes during ``rst_n``, right after it, back to   0.2 s
                   back, and after 8 ns ``reg_rst_n`` pulses (R8, S3)
``conflicts``      reset values, read-back, every conflict rule, an abort after    1.4 s
                   the first round
``full_snapshot``  B = 48 on a full 768-word capture, the R1 boundary, with no      4.5 s
                   interval between results above 6,500 cycles
``test_mode``      the core from ``ref_clk`` with its reset from the pin, core     0.02 s
                   registers reachable with the PLL disabled
=================  ==============================================================  =========

The twelve runs take about 27 s together. The four-cycle broadcast alignment and the absence of
broadcast stalls cannot be seen at the ports. They are checked by the search unit bench, and here
only through exact results at B = 1, 3 and 5. ``scan_en`` and ``scan_in`` are held at 0, and
``test_mode`` is 0 except in the ``test_mode`` run. Every run that measures intervals between
results also holds each interval inside a window to 6,500 cycles.

The project's SRAM models make the read data unknown whenever the macro is not enabled, as the
kit's models do. An earlier snapshot read each word once and took its four beats from the held
output, which passed with a holding model and failed nine of ten runs under the sign-off command.
Each beat now reads its word, and ``signoff run --only bench`` passes every run.

Partition testbench
~~~~~~~~~~~~~~~~~~~

The partition's ports allow sequences that the top never makes. The top holds ``cmd_lags``
through a search, never arranges for an ingest to end with the hypothesis ahead of it, and never
interleaves reference beats with a sample stream. ``tb/acq_corr_tb.sv`` drives ``acq_corr`` alone
through its ports, following the port rules of the interface document, and is registered as an
extra bench in ``signoff/acq_corr.toml``, so it counts for the partition's coverage and mutants.
Its cases are in ``tests/cases/partition_queue`` and ``tests/cases/partition_mixed``, written by
``python3 -m model.gen_partition_cases`` with every expected result from ``model/corr.py``.

Every result must equal the model's, in command order, and the ``res_*`` outputs must hold
between results. ``st_ingest_free`` must be low from four cycles after a command to its last
beat, ``st_ref_free`` from four cycles after the first reference beat to the last, and both must
be high after reset. In every cycle without a command or a beat the other command and broadcast
inputs carry random values.

======================  =========================================================  =========
Run                     Checks                                                     Wall time
======================  =========================================================  =========
``queue``               B = 4, twelve hypotheses in window 0 and two in window 1,  0.24 s
                        ``cmd_lags`` from 1 to 512, changed between commands.
                        The first three give the interval between results and
                        the latency from the last beat to the result. From these
                        the bench times the ingests of the next nine to end from
                        four cycles before to two cycles after the end of the
                        hypothesis ahead of each, one of them in the same cycle.
                        Neighbours differ in input shift. The next window's
                        reference waits for ``st_ref_free``
``mixed``               B = 1, 2, 3, 5, 16, 48, 49 and 64 in three windows,        0.19 s
                        captures of 1, 20 and 37 beats, reference beats
                        interleaved with sample beats, an all-zero reference
``mixed +reset=20000``  the same, with ``rst_n`` low for four cycles in the        0.22 s
                        middle of the B = 49 ingest, after which the list starts
                        again
======================  =========================================================  =========

A reference that waits for set R also checks when ``st_ref_free`` rises. The old window's last
hypothesis releases set R 2,899 cycles after it starts and gives its result 5,567 cycles after
it starts, so the status must rise between 2,664 and 2,668 cycles before that result. The runs
see 2,666.

Sign-off
~~~~~~~~

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for ``acq_corr`` and
``acq_top``. It checks the testbench on RTL and netlists with coverage and mutants,
equivalence, clock-domain crossings, timing in every mode at the slow and fast corners with
extracted parasitics and 5 % OCV, port budgets, electrical rules, placement and routing, the
power grid and static IR drop, and DRC and LVS. The project's own scripts cover the rest: a scan
shift simulation through every chain, a short four-state simulation in Icarus in which no
control output is unknown after reset, flat timing across both levels, and the floorplan and
scan targets of the placed design.

The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
placement or macro, and a supply pin off its net (``flow/common/check_placed.tcl``). The
floorplan check ``scripts/check_floorplan.tcl`` holds the placed design and the flow's settings
to these rules.

==============  ============================================================================
Check           Rule
==============  ============================================================================
utilization     cells, taps and macros within 5 points of 54 % at placement
routing layers  top routing layer M6 in the partition and M7 at the top, no signal pin above
                it
supply pins     on M6 in the partition
macros          no 90 degree turn, SRAM pin edges facing the middle of the block
keep-outs       no cell within 1 um of a partition SRAM or within 8 um of the PLL
pins            partition pins on the south edge, centred within 2 um, ``clk`` in the middle
scan            every scan flop on exactly one chain from ``scan_in[k]`` to ``scan_out[k]``,
                at most 1,500 flops a chain
==============  ============================================================================

Mutants are drawn by the sign-off command over the RTL of each level, with the same bench (seen through
``u_corr0`` for the partition), and the partition's draw also runs the partition testbench. The
first draw at the top caught 25 of 30 over all modules and 17 of 20 in control logic, and its
survivors led to the ``full_snapshot`` and ``test_mode`` runs, the B = 3 case and a capture started
during ``fe_rst_n``. Later survivors led to the checks below, each riding on the run whose subject
it shares.

The top bench keeps its twelve runs, and each new check rides on the run whose subject it
shares. Five generated cases are new, and ``python3 -m model.gen_cases`` writes them once their
entries are in the case list.

=================  ==============================================================  =========
Run                Added checks                                                    Wall time
=================  ==============================================================  =========
``long_blocks``    after B = 47, ``search_abort`` at six delays from 1,650 to      3.3 s
                   2,025 ns after ``search_start``. They land in the reference
                   send, in the add and reduce steps of the window advance and in
                   the wait for the next window. Each abort must end with
                   ``search_aborted``, whole rounds of exact results and a
                   matching ``HYPOTHESES``, and the later cases must run clean
``ring``           the first 40 slow reads hold ``reg_req`` three cycles past the  3.9 s
                   ack, which must neither repeat the ack nor free a second entry
``week_end``       windows that start at chip 0 of the week (X2 still in its       1.0 s
                   week-end hold), inside the X1B hold, inside the X2A and X2B
                   holds, and 4,500 chips before an X1 epoch ends, so that the
                   window crosses the last cycle and the hold of X1B, X2A and X2B
``strong``         ``halving_bound``, whose passes put the largest positive real   0.5 s
                   part of each butterfly output between 11,522 and 11,585
``conflicts``      ``WINDOW_ADVANCE`` for every block size from 1 to 64, an abort  2.5 s
                   in mid-window while the next window's reference is folded and
                   waiting (followed by an exact B = 1 search), and
                   ``search_start`` with ``CODE_START`` at the code period, which
                   must be refused, and one sample below it, which must start.
                   Then, after a fresh power-up, B = 1 searches whose end is
                   moved one core cycle at a time by ``CODE_START`` across a
                   ``STATUS`` read at a fixed offset, which must show
                   ``searching`` or ``search_done``
``pll``            after a fresh power-up, a ``PLL_CTRL`` read or a write of its   0.2 s
                   held value cut by an 8.3 to 11 ns ``reg_rst_n`` pulse just
                   after the reference side took the request, followed at once
                   by a ``DOPPLER_FIRST`` or ``SEARCH_CFG`` write. ``PLL_CTRL``
                   must keep its value and lock, and only the written register
                   may change
=================  ==============================================================  =========

The wall times are from our own build on a loaded machine, where the twelve runs took 20.6 s
together. With the last two checks, the bench check of ``signoff run --only lock,design,bench``
took 27 s at the top. The sign-off bench check took 22.6 s of simulation at the top and 24.8 s through the
partition. With a mutant campaign running beside it, an earlier version of these runs took
38 s, so the 40 s budget is tight on a busy machine.

Halving bound
^^^^^^^^^^^^^

A pass halves the next one only when some component it wrote lies above 11,585. The threshold
is compared four times, once on each butterfly output (``top0``, ``top1``, ``bottom0`` and
``bottom1``), and each comparison needs a pass in which nothing exceeds 11,585 while that output's
largest real part lies just below the bound. We looked for such a case with the model, on small
GPS captures with random signal, noise and Doppler settings, and kept the first that changes a
result word for each of the four outputs when its bound is moved to 11,521. In ``halving_bound``
(B = 2, one window of two rounds) the reference's first pass reaches 11,572 on ``bottom0`` and
11,585 on ``bottom1``, and pass 6 of one hypothesis reaches 11,563 on ``top0`` and 11,533 on
``top1``. The two ``bottom`` cases change every word, and the two ``top`` cases change one word
each (results 3 and 7). We checked each of the four with an edited copy of the engine.

Coverage
^^^^^^^^

The sign-off coverage check (``signoff run signoff/acq_top.toml --only coverage`` and the same
for ``acq_corr``) gives these figures.

=========  =======================  =======================
Level      Lines                    Branches
=========  =======================  =======================
top        97.5 % before, 99.2 %    95.5 % before, 98.9 %
partition  99.4 % before, 99.4 %    99.2 % before, 99.2 %
=========  =======================  =======================

What stays open at the top is an abort in the single cycle of ``REF_START`` and in one phase
of the window advance, a result pop in the same cycle as a round reservation, the X2A reload
with the week hold, and the negative, saturated and underflow paths of the result
compression. No model run we tried gave a negative compressed exponent. In the partition,
the shift of zero for a largest point magnitude of 8,192 or more in ``corr_ingest`` cannot be
reached, because a data point is the sum of at most 2 x 64 wiped samples of magnitude 42 or
less, which stays below 5,377.

With the partition testbench the partition reaches 99.6 % of lines (1,333 of 1,339) and 99.4 %
of branches (507 of 510) in ``signoff run signoff/acq_corr.toml --only coverage``. The queue
shift at ``corr_ctrl`` line 190 is now reached. At a release only the shared bench counts.

Mutants
^^^^^^^

With the current RTL the default draw (``--only mutants -j 3``) gives these results. The
partition row is from ``signoff run signoff/acq_corr.toml --only design,bench,mutants -j 3``
with the partition testbench, which gave the same figures as the shared bench alone.

=========  ===========  ==============  ================================================
Level      All modules  Control logic   Survivors
=========  ===========  ==============  ================================================
top        28 of 30     19 of 20        head register clock gate test enable, reset
                                        stage test bypass, fold input valid reset
partition  29 of 30     18 of 20 (one   engine clock gate enable, two ``op_exponent``
                        proved          load conditions
                        equivalent)
=========  ===========  ==============  ================================================

The constant mutant of the halving bound (bit 6 of 11,585 in the ``top1`` comparison) is now
caught by ``halving_bound`` in the ``strong`` run. The top draw gave the same score with the
bench before these additions. None of the survivors that remain shows a difference at the
ports in any sequence that the interface allows, so no better test exists for them.

* The test enable of the result head register's clock gate held at 0 only matters in test
  mode. There the open gate makes the head register follow the table's read port, whose data
  is unknown while the table is idle, so the difference is only in unknown values.
* The test bypass of ``u_upper_reset`` held off makes ``u_corr0`` and ``u_corr1`` enter and
  leave reset one ``ref_clk`` cycle after the spine in test mode. Because ``rst_n`` is low for
  at least two edges, a result that a late partition makes in that cycle meets a spine still
  in reset, and after the reset nothing reaches a partition for many cycles. The bypass is
  there for scan capture, which the RTL bench cannot run.
* The fold's input valid flop without its reset still loads 0 on the second reset cycle,
  because the beat valid and accepting flops are reset on the first. Every reset lasts at
  least two core cycles.
* The engine's clock gate enable held at 1 only adds loads of data registers while the engine
  is idle. Every control flop behind the gate either keeps its value or is reloaded at
  ``op_start``.
* ``!issuing`` held at 1 in the load condition of ``op_exponent`` changes nothing, because
  ``drain`` is 0 during every issue cycle but the first of a pass, where it is 9.
* ``drain == 8`` inverted in the same condition loads ``op_exponent`` in the other drain
  cycles of the last pass, and the value is the same in all of them, because ``halvings`` is
  only updated at the first issue of a pass. The result is taken at ``op_done``, after the
  last of these loads.

A second draw (``--seed 2``) is weaker. Two of its top survivors led to the ``CODE_START``
check at the code period and to ``epoch_end``, which raised the top from 26 of 30 and 14 of 20
to 26 of 30 and 16 of 20. At the partition the shared bench alone gives 25 of 30 and 16 of 20.
With the partition testbench, ``signoff run signoff/acq_corr.toml --only design,bench,mutants
--seed 2 -j 3`` gives 25 of 30 and 19 of 20, which is still below the bar of 26 over all
modules. At a release only the shared bench counts, so that figure stays at 25 and 16.

The partition testbench catches three control mutants that need a sequence the top never
makes.

* The inverted write condition of ``entry_lags`` loads ``cmd_lags`` into every entry in each
  cycle without a command. ``queue`` changes ``cmd_lags`` between commands.
* The constant of ``e + 1`` inverted in the queue shift of ``entry_shift`` gives the new head
  the shift of the hypothesis before it, when its ingest ends in the same cycle as the head.
  ``queue`` times one ingest to do that, and its neighbours have other shifts.
* ``entry_released[0]`` held at 0 keeps ``st_ref_free`` low until the head hypothesis leaves
  the queue, about 2,660 cycles late. The rise check of ``queue`` and ``mixed`` sees it.

These survivors remain, and none of them shows at the ports in a sequence that the interface
allows.

* The comparison with ``tail`` held at 1 in the same queue shift only matters when an ingest
  ends with the head hypothesis while one or three hypotheses are queued. With one, no ingest
  runs. Three would need a fourth working set while the engine runs, and ``st_ingest_free``
  never offers one, so the only reachable case is two, where the comparison is already true.
  This is the branch at ``corr_ctrl`` line 190, which ``queue`` now reaches.
* The write pin of one engine SRAM held at 1 (two mutants, at the macro pin and in
  ``corr_fft``) rewrites a word in the cycle it is read, and every pass writes that set
  completely before it is read again.
* The shift-of-zero constant in ``corr_ingest`` sits on the branch that no data point reaches.
* ``start_now`` held at 1 for ``op_set`` reloads a value that the engine only takes at
  ``op_start``.
* The engine clock gate enable held at 1 is the same power-only survivor as above.

Own sign-off scripts
~~~~~~~~~~~~~~~~~~~~

The sign-off command times each level by itself, with the partition seen through its
Liberty view at the top. We time the whole engine flat as well, with both levels' final
netlists and extracted parasitics, and we measure the targets that the command does not
judge: insertion delay and skew across both levels, the SLVT share, the partition
utilization and the top channels. ``make ownchecks`` runs them all from the routed
databases of both levels.

=================  ===========================================  ==========================================
Make target        Script                                       Figures and limits
=================  ===========================================  ==========================================
``flat-timing``    ``scripts/flat_timing.tcl`` (sta)            setup and hold slack at least 0 ps, every
                                                                driver annotated, SS and FF, func and shift
``clock-tree``     ``scripts/clock_tree.py``                    insertion at most 595 ps, skew at most
                                                                100 ps, SS and FF in func
``slvt-share``     ``scripts/slvt_share.tcl`` (openroad)        SLVT cells at most 35 %
``utilization``    ``scripts/utilization.tcl`` (openroad)       partition utilization 54 % within 1 point,
                                                                channels at most 12 um
=================  ===========================================  ==========================================

Every script prints one line for each figure, beginning with PASS or FAIL and giving the
figure and its limit, and exits with a non-zero status when a figure fails or when it
can't be measured. ``OWN_STAGE=3_place`` points the SLVT and utilization checks at the
placed databases.

Flat timing
^^^^^^^^^^^

Each mode and corner gets a session of its own, so that only one corner's Liberty is
loaded at a time. A session reads the standard cells, SRAMs and PLL of the corner (the
flow's ``SLOW_LIB_FILES`` or ``FAST_LIB_FILES`` without the partition's own view), the
top's ``6_final.v`` and the partition's ``6_final.v``, and links ``acq_top``. The top's
``6_final.spef`` is read as it is, and the partition's once for each of ``u_corr0`` to
``u_corr3`` with ``read_spef -path``. The mode's SDC is read with ``::clock_tree_built`` set,
so that its port delays count from the mean clock arrival of the built tree, and every clock
is propagated.

A session fails when a file is missing, when any read step prints a warning, when the
instances of ``acq_corr`` are not exactly ``u_corr0`` to ``u_corr3``, when a driver has no
parasitics or only some of them, and on negative setup or hold slack. A name in the SDC that
matches nothing prints a warning, so it fails the session. Two warnings are expected and
allowed. The kit's own Liberty files have timing groups on output pins (warning 1212), and the
tap cells have no timing view and link as black boxes. A partition port that the top leaves
open would also be noted, with its wire inside the partition left untimed. The
timer notes that the asynchronous clocks share no common period (warning 1010). That note is
suppressed, because those crossings are bounded by ``set_max_delay`` in the SDC.

A session that can't read an input stops there and reports both slacks as not measured. A
session with unannotated drivers still reports its slack, so that a few missing nets don't
hide the rest, but it fails. Note that sta reads a SPEF that is cut short without an error,
so it is the annotation count that catches one. Each session writes the 20 worst setup and
hold paths, the unannotated drivers and the clock pin arrivals of ``core_clk`` under
``build/ownchecks/flat/MODE_CORNER/``. On the placed levels (about 222,000 cells with the
partition four times) a session took 3 to 6 minutes and 2 to 3.3 GB, most of it in the SDC's
mean clock arrivals.

The SDC takes the register nearest the mean clock arrival as the reference pin for its port
delays. The sign-off command runs in openroad and leaves macros out of that mean, while in
sta the mean also counts the 36 SRAM clock pins. They are 36 of about 22,400 pins, so with
the SRAMs within 100 ps of the flops the mean moves by less than 0.2 ps.

Insertion delay and skew
^^^^^^^^^^^^^^^^^^^^^^^^

The clock pin arrivals come from the func sessions at SS and FF. The sinks of ``core_clk``
are the clock pins of every flop and SRAM at both levels (about 22,400 on the placed data).
Clock gates are not sinks. The latency of a pin is taken midway between its early and late
arrival, as the SDC takes it for its mean clock arrival, so that the 5 % derates cancel, and it
counts from ``u_clocking/u_pll/clk_out``, where the clock is defined. The insertion delay is
the largest latency over all pins, and the skew is the largest minus the smallest. For
example, pins at 490 and 510 ps early and late and at 520 and 540 ps have latencies of 500
and 530 ps, so an insertion delay of 530 ps and a skew of 30 ps. The script also prints the
range of each level and the spread from the earliest early to the latest late arrival, which
is what OCV makes of the skew, and writes the figures by corner to
``build/ownchecks/clock_tree.tsv``. The tree is non-inverting, so the rising arrival at a pin
is its latency from the rising edge. An inverting tree would show half a period too much, so
it can't pass unnoticed.

SLVT share
^^^^^^^^^^

The share is the number of cells whose master ends in ``_SL`` over all standard cells, with
the top counted once and the partition four times. Taps, fill and decap cells are left out,
because they have no signal pins and their number follows the free area rather than the
logic. Tie cells, clock buffers and repair buffers count. The limit is exact in whole cells,
so 35 % of 221,931 cells allows 77,675 SLVT cells.

Utilization and channels
^^^^^^^^^^^^^^^^^^^^^^^^

Partition utilization is the area of the cells, taps and SRAMs over the core area, with fill
and decap left out. The specification gives 54 % as the target that the outline was sized
for, so we judge it within 1 point either way. One point is what a change of 1 % in each side
of the 190 x 121 um core moves, so a larger miss means the outline should be drawn again.

A channel is the gap between a partition and the nearest macro that faces one of its sides,
where facing means that their edges overlap along that side. A side that faces only the die
edge has no channel, and a macro further away behind the nearest one is not a neighbour.
On the placed top there are seven channels. The widest is 10.81 um, between ``u_corr2`` and
the first snapshot SRAM, the two between partitions are 10.8 um and the PLL keep-out leaves
8.38 um to ``u_corr2``. A partition that overlaps another macro fails the check as well.

Bad inputs
^^^^^^^^^^

``make ownchecks-tests`` (``tests/ownchecks/run.sh``) feeds each script broken copies of its
inputs and expects a failure of the figure that was broken, not of another one. Where it
can, it also builds an input that sits just inside the limit and expects it to pass, so
that a script that fails on everything would be caught too. The broken databases come from
``tests/ownchecks/edit_db.tcl`` and the clock tables are written by the test itself.

=======================  ===========================================================  ========
Test                     Input                                                        Expected
=======================  ===========================================================  ========
clock_tree_good          latencies of 500 and 530 ps                                  pass
clock_tree_late          one latency of 600 ps                                        fail
clock_tree_skewed        latencies of 420 and 530 ps                                  fail
clock_tree_empty         a table with no rows                                         fail
clock_tree_missing       no table                                                     fail
slvt_at_limit_pass       cells swapped to or from SLVT up to 35 % exactly             pass
slvt_at_limit_fail       one SLVT swap more                                           fail
slvt_missing             no top database                                              fail
utilization_target       the partition core redrawn for 54.0 %                        pass
utilization_high         the partition core redrawn for 55.2 %                        fail
utilization_low          the partition core redrawn for 52.8 %                        fail
channel_partition_moved  ``u_corr0`` moved 12 um north, away from the spine           fail
flat_missing_spef        no top SPEF                                                  fail
flat_truncated_spef      the partition SPEF cut after half its lines                  fail
flat_misspelt_sdc        the func SDC with a port name that matches nothing           fail
=======================  ===========================================================  ========

A swap in the partition counts four times, so the SLVT tests put the remainder of the
swaps in the top and land on the limit to one cell. The channel test needs the unmodified
top to pass, because a top that fails already shows nothing when a partition is moved.
The two flat timing sessions with a full load take about five minutes, and the rest of the
tests under a minute.

A driver whose net reaches no load, such as the tree builder's dummy loads or an input the
design does not read, has no wire to annotate, so flat timing counts it apart from the
unannotated ones. The first full pass gave setup -10.0 ps and hold -62.0 ps at SS in ``func``,
an insertion delay of 677.5 ps and a skew of 407.9 ps at SS, an SLVT share of 21.44 % and a
partition utilization of 56.0 % (``signoff/pending``).

CI runs the command's lock, design, bench, coverage and mutant checks on both levels, the
partition's flow through global placement with these checks, and the command's early checks on
both levels. Coverage joined CI at RTL freeze and adds about 200 s to each level's source
checks, which still end long before the partition is placed.
