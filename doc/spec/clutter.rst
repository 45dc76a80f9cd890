Clutter filter and bypass map
=============================

The clutter filter (``clutter_filter``) removes ground clutter from every gate
vector of both channels before the moment estimator sees it. It fits a
polynomial in pulse time to the 128 samples of a gate and subtracts the fit.
The polynomials are an orthonormal basis held in a loadable table, so the
fit of order P is simply the projection onto the first P + 1 basis vectors.
H and V are projected together, the energy of their low-order coefficients
against the rest of their energy picks one order, and both channels subtract
the fit of that same order. A gate that the bypass map marks clean in every
row the dwell swept passes unchanged.

The tables belong to one PRT class (uniform, 2:3 or 3:4), which a class tag
names. A gate of a dwell in another class, or one that meets a table load,
is dropped with the rest of its radial, and the radial ends in a single drop
beat that the moment estimator turns into an invalid-radial message.

One gate is in the unit at a time. The unit loads the 128 beats, projects,
estimates the order, and then streams the filtered vector out while it
computes the fit sample by sample. The corner turn keeps the next gate
vector ready in its own prefetch buffer, so the unit needs only one vector
store per channel.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Dir
     - Use
   * - ``clk``, ``rst``
     - in
     - proc_clk and ``proc_rst``
   * - ``vec_valid``, ``vec_ready``
     - in, out
     - gate-vector transfer from the corner turn, 128 beats per gate
   * - ``vec_h``, ``vec_v``, ``vec_index``
     - in
     - samples of pulse ``vec_index``, each beat written at its index
   * - ``vec_gate``, ``vec_radial``, ``vec_last_gate``
     - in
     - taken from the first beat of each gate. ``vec_radial.ratio`` is
       checked against the class tag.
   * - ``flt_valid``, ``flt_h``, ``flt_v``, ``flt_index``
     - out
     - filtered samples in pulse order, at most one beat every two cycles
   * - ``flt_gate``, ``flt_radial``, ``flt_last_gate``
     - out
     - copies of the gate's side values
   * - ``flt_drop``
     - out
     - high with ``flt_valid`` on a drop beat only
   * - ``flt_order``, ``flt_bypass``
     - out
     - order subtracted (0 to 36, six bits), or 31 with ``flt_bypass`` set
   * - ``flt_noise0``, ``flt_noise1``, ``flt_noise2``
     - out
     - white-noise factors of lags 0, 1 and 2 for this gate
   * - ``tables_loading``
     - out
     - high while a table load is open, to the corner turn
   * - ``cfg_*``
     - in, out
     - register port of block 0x1400

``vec_ready`` is high only while the unit waits for beats, and low during
``proc_rst``. The side values (``flt_gate`` to ``flt_noise2``) change a few
cycles before the first beat of a gate and are then held until the first
beat of the next gate. A drop beat changes only ``flt_gate``,
``flt_radial`` and ``flt_last_gate``.

A register write takes effect at the clock edge that ends its strobe, with
two exceptions. ``CONTROL`` and ``NOISE_WRITE`` writes are applied from a
registered copy one edge later, and so is the clamp of ``CONTROL`` that a
taken close makes. This keeps the address decode of the register port off
the write enables of the noise tables. The proc bridge never issues two
strobes less than four cycles apart, so a register access cannot see the
difference, and a gate sees the new value from the second cycle after the
strobe.

Basis and maximum order
-----------------------

The filter order follows from the full-size dwell, where the Nyquist
velocity is lowest. The PRT is 1,840 x 160 cycles at 96 MHz, 3.067 ms, so
the PRF is 326.1 Hz and v_a = 0.107 m / (4 x 3.067 ms) = 8.72 m/s. Gaussian
clutter of width 0.25 m/s has the pulse-to-pulse correlation
exp(-8 (pi x 0.25 m/s x m T / 0.107 m)^2) at lag m, which falls to 0.5 at
about 13 pulses. The expected suppression of the order-P fit is
tr(R) / tr((I - H_P) R) for that correlation matrix R and the projector H_P
of the quantized basis (``model/basis_gen.py --report``):

.. list-table::
   :header-rows: 1

   * - Order
     - 20
     - 22
     - 23
     - 24
     - 25
     - 26
     - 27
     - 28
   * - Suppression (dB)
     - 40.1
     - 46.3
     - 49.5
     - 52.8
     - 56.3
     - 59.8
     - 63.4
     - 67.2
   * - Noise kept (lag 0)
     - 0.836
     - 0.820
     - 0.813
     - 0.805
     - 0.797
     - 0.789
     - 0.781
     - 0.773

Order 24 is the lowest that reaches 50 dB. Uniform PRT keeps P_MAX = 28, so
clutter 50 to 60 dB above the noise can still be taken well under the noise.

A staggered dwell lasts 64 (T1 + T2) instead of 128 T1, so the clutter
decorrelates more over it and needs a higher order. At T1 = 1,848 ticks
(3.080 ms), the full-size staggered dwell, the same calculation over the
real pulse times gives:

.. list-table::
   :header-rows: 1

   * - Order
     - 28
     - 29
     - 30
     - 32
     - 34
     - 36
   * - 2:3 (dB)
     - 47.4
     - 50.1
     - 52.8
     - 58.6
     - 64.5
     - 70.7
   * - 3:4 (dB)
     - 52.7
     - 55.7
     - 58.8
     - 65.2
     - 71.8
     - 78.5

Order 29 is the lowest that reaches 50 dB at 2:3, and order 28 at 3:4. Both
staggered classes take P_MAX = 36, which gives 2:3 at its top order about
the margin that uniform PRT has at 28 (70.7 against 67.2 dB). The table
holds 37 vectors of 128 entries for every class (4,736 words), so the
uniform class carries vectors 29 to 36 that its scan never reaches. Order
code 31 stays reserved for bypassed gates, which is why the order code has
six bits.

``model/basis_gen.py`` builds each class's basis over its own pulse times
(pulse 0 at 0, T1 after an even pulse and T2 after an odd one), with
Gram-Schmidt on the times scaled to -1 to 1, applied twice per order. A
polynomial basis does not change when time is scaled, so one table serves
every T1 of a class. The package ``clutter_tables_pkg`` holds the uniform
tables, which load at configuration. Its vectors 0 to 28, their noise
factors and thresholds 0 to 31 are release 1.0's exactly, and ``--check``
compares them with a digest of release 1.0's package as well as comparing
the package with the generator.

The nonuniform bases do have larger values near the ends. At order 36 the
largest entry sits three pulses in from either end and is 32,947 at 2:3 and
32,201 at 3:4, against 30,433 uniform. Over all orders the largest entry is
still the uniform one, 36,049 (0.275, pulse 0 of order 7), against 34,819
at 2:3 and 35,171 at 3:4. The scale of 2^17 therefore holds every class
with a factor of 3.6 to spare, and the generator stops with an error if any
entry leaves 18 bits.

``model/basis_gen.py --load CLASS`` prints the 4,886 writes of one table
load as offset and data in hex, and ``--base 0x1400`` adds the block
address:

.. list-table::
   :header-rows: 1

   * - Write
     - Register
     - Count
     - Data
   * - open
     - ``TABLE_LOAD``
     - 1
     - 1
   * - basis
     - ``BASIS_WRITE``
     - 4,736
     - (order x 128 + pulse) << 18, value in [17:0]
   * - noise
     - ``NOISE_WRITE``
     - 111
     - (order x 4 + lag) << 20, value in [17:0], orders 0 to 36, lags 0 to 2
   * - threshold
     - ``THRESHOLD``
     - 37
     - entry << 16, value in [15:0], entries 0 to 36
   * - close
     - ``TABLE_LOAD``
     - 1
     - class << 8

Arithmetic
----------

Every step is exact integer arithmetic except the three roundings listed
here, which ``model/clutter.py`` repeats bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Quantity
     - Format
     - Derivation
   * - sample x
     - 18-bit signed
     - ``iq_t``
   * - basis b
     - 18-bit signed, 17 fraction bits
     - round(b x 2^17)
   * - projection sum c = sum x b
     - 43-bit signed
     - abs(c) <= norm(x) norm(b) = 2^20.5 x 2^17, and the energy pass sums
       up to 128 x 2^34 = 2^41
   * - coefficient C
     - 35-bit signed
     - C = (c + 8) >> 4, the first rounding. abs(C) < 2^33.5, resolution
       2^-13 of a sample LSB
   * - fit of sample n
     - 28-bit signed
     - (sum over k <= P of C_k b_k[n] + 2^29) >> 30, the second rounding.
       C is split into a signed high part C[34:17] and an unsigned low part
       C[16:0], each on its own multiplier, and both 41-bit sums are added
       after the loop
   * - output
     - 18-bit signed
     - x - fit, saturated. Only vectors near full scale can saturate, for
       example one full-scale spike against a full-scale background of the
       other sign
   * - log code
     - 13-bit unsigned
     - 64 e + f, e the leading-one position, f the next six bits (the third
       rounding, at most 0.1 of a factor of two low)
   * - noise factors
     - 18-bit signed, 16 fraction bits
     - 1.0 is 65,536

The roundings leave the filter far from the 50 dB target. Coefficient
rounding adds under 0.01 LSB^2 per sample, and the quantized basis moves the
expected suppression at order 24 by less than 0.01 dB. The one place where
basis quantization shows is the order estimate below, because it subtracts
two nearly equal energies.

Order estimate
--------------

The projection runs a first pass with x in place of the basis, which gives
each channel's energy E (I and Q, H and V summed). From the coefficients we
form

* E_low, the sum of C^2 over orders 0 to L - 1, I and Q, H and V (L from
  CONTROL, 29 after configuration), exact in three partial sums of 18 x 18
  products,
* E_rest = E x 2^26 - E_low, set to zero if negative (2^26 converts sample
  energy to C^2 units),
* csr = log(E_low) - log(E_rest) in the log code, in 1/64 of a factor of two
  (0.047 dB), with log(0) = 0.

The order is the largest P from 1 to the loaded class's highest order (28
uniform, 36 staggered) whose threshold entry satisfies csr >= threshold[P],
or 0 if there is none. Entry 0 and the entries above the class's highest
order are never read. CONTROL can force one order instead, and a clean
bypass lookup overrides both.

The default thresholds come from ``model/basis_gen.py``. For clutter of
0.25 m/s width and white noise, order P is chosen once the clutter-to-noise
ratio passes S(P - 1) - 14 dB, where S is the class's expected suppression
above. That leaves the residue at least 14 dB under the noise, which keeps
the reflectivity error of filtered gates small down to 0 dB SNR (a 6 dB
margin missed the 1 dB target there, see Statistics in the moment
estimator's section). Each threshold is the expected csr at that ratio.
For example, uniform order 24 starts at 36.5 dB of csr (threshold 775) and
2:3 order 30 at 36.6 dB (threshold 778). Noise alone gives csr near
10 log(29/99) = -5.3 dB, which picks order 0.

The uniform table that configuration loads holds these entries (csr in dB
is the threshold x 3.0103 / 64).

.. list-table:: Uniform thresholds after configuration
   :header-rows: 1

   * - Order
     - Threshold
     - csr dB
     - Order
     - Threshold
     - csr dB
   * - 1
     - -95
     - -4.5
     - 2
     - -90
     - -4.2
   * - 3
     - -85
     - -4.0
     - 4
     - -77
     - -3.6
   * - 5
     - -67
     - -3.2
     - 6
     - -54
     - -2.5
   * - 7
     - -37
     - -1.7
     - 8
     - -17
     - -0.8
   * - 9
     - 8
     - 0.4
     - 10
     - 37
     - 1.7
   * - 11
     - 71
     - 3.3
     - 12
     - 109
     - 5.1
   * - 13
     - 150
     - 7.1
     - 14
     - 194
     - 9.1
   * - 15
     - 242
     - 11.4
     - 16
     - 292
     - 13.7
   * - 17
     - 345
     - 16.2
     - 18
     - 400
     - 18.8
   * - 19
     - 457
     - 21.5
     - 20
     - 517
     - 24.3
   * - 21
     - 579
     - 27.2
     - 22
     - 642
     - 30.2
   * - 23
     - 708
     - 33.3
     - 24
     - 775
     - 36.5
   * - 25
     - 842
     - 39.6
     - 26
     - 907
     - 42.7
   * - 27
     - 966
     - 45.4
     - 28
     - 1,013
     - 47.6

Every class's thresholds are computed for L = 29, the value that CONTROL
takes at configuration, so a host needs no CONTROL write around a table
load. The uniform entries 29 to 63 and the staggered entries 37 to 63 hold
32,767, which no csr reaches.

Note that csr saturates near 50 dB, because the quantized basis vectors are
orthonormal only to about 4 x 10^-5, so E_low carries an error of about
10^-5 of the clutter energy into E_rest. Uniform thresholds 26 to 28 (907,
966 and 1,013) therefore sit close together, and clutter more than about
55 dB above the noise gets order 26 to 28 with some scatter between dwells.
The staggered classes have the same crowding at the top (2:3 thresholds 33
to 36 run from 908 to 961), so 50 dB clutter gets orders 31 to 36 at 2:3.

Noise terms
-----------

Subtracting an order-P fit keeps (I - H_P) of white noise. A lag-m
autocorrelation normalized by 1/(128 - m) then sees, per unit of noise
power,

  f_m(P) = (1 / (128 - m)) x sum over n of (I - H_P)[n, n + m]

which is 1 - (P + 1)/128 at lag 0 and small negative values at lags 1 and 2
(at order 24: 0.8047, -0.1584, -0.1224).

In a staggered dwell the moment estimator sums R(T1) over the 64 pairs
(n, n - 1) with n odd and R(T2) over the 63 pairs with n even from 2, so a
staggered class keeps f_0 and puts

  f_T1(P) = (1 / 64) x sum over odd n of (I - H_P)[n, n - 1]

  f_T2(P) = (1 / 63) x sum over even n from 2 of (I - H_P)[n, n - 1]

in the lag-1 and lag-2 entries (at 2:3 and order 30: 0.7578, -0.1933,
-0.1763).

The table holds the three factors for every order from 0 to 36 of the
quantized basis, rounded to 16 fraction bits, and the unit puts the chosen
order's entries on ``flt_noise0/1/2``. A bypassed gate gets 65,536, 0 and
0. ``NOISE_WRITE`` entry order x 4 + lag takes orders 0 to 36 and lags 0
to 2. The unit ignores a write to lag 3 or to an order above 36. A moment
estimator that normalizes lags by 1/128 must scale f_1 and f_2 by
(128 - m)/128.

Bypass map
----------

The map has one bit per bin, set for clean. Row r (one degree, 0 to 359)
takes 52 words of 36 bits, and gate g is bit g mod 36 of word
52 r + floor(g / 36), so a row leaves 1,872 - 1,840 = 32 bits unused and the
map fills 18,720 words in 37 DP16KD of 512 x 36. The register section gives
the write format.

The lookup starts with the first beat of a gate and runs while the gate is
loaded and projected. It converts the dwell's first and last azimuth to rows
(row = azimuth x 360 >> 16) and walks from one to the other the short way
round, so a dwell may sweep across 0 degrees and the antenna may turn either
way. The gate is clean only if every row walked has its bit set. For
example, a dwell from 359.5 to 0.7 degrees reads rows 359 and 0, and one
from 99.9 to 102.2 degrees reads rows 99, 100, 101 and 102. A gate number
of 1,840 or more is never clean. Each row takes five cycles, so even a
half-turn sweep (181 rows) ends long before the order decision.

Map writes take effect in the third cycle after the register write, because
each pair of banks takes its own registered copy of the write. A gate
uses whatever each row holds when that row is read, so a radial in progress
may see old bits for some rows and new bits for others. When a host write
and a lookup read hit the same word in the same cycle, the read is discarded
and issued again in the next cycle, so the lookup always sees the new word.

Table load and dropped radials
------------------------------

Next to its tables the unit holds a class tag, a loading mark, a record of
the threshold entries written since the last open, a close-refused flag
and, from release 1.2, the check's state (Checked close). All of them are
set at configuration (uniform, not loading, empty, clear), ``proc_rst``
leaves them alone apart from ending a running check, and only the host
changes them through ``TABLE_LOAD``, ``THRESHOLD`` and ``TABLE_CRC``
(register section). The tag gives the
highest order P_MAX, 28 for the uniform class and 36 for 2:3 and 3:4. P_MAX
sets the number of projection passes, the length of the threshold scan and
the clamps of ``CONTROL``, so a uniform gate takes exactly release 1.0's
cycles. A write of 1 opens a load, and a write of 0 with the class code
closes it and sets the tag. ``tables_loading`` follows the loading mark, and
the corner turn starts no drain while it is high.

The close is taken only when every threshold entry that the new class's
scan reads, 1 to its P_MAX, has been written since the open. Without this
check a host could load a staggered basis and its noise terms, keep the
uniform thresholds and close. Its dwells would then be filtered at order 28
at most, which is under 50 dB at 2:3 (Basis and maximum order), and still go
out valid. The record holds one bit for each entry from 1 to 36. Every open
clears it, and a ``THRESHOLD`` write with bit 31 clear sets the bit of its
entry, inside a load or not. Entry 0 is never read by the scan and has no
bit. The record says only that an entry was written, not what it holds.
What every basis, noise and threshold entry holds is checked only by an
armed close (Checked close).

A close whose class is missing an entry, or which carries class code 3, is
refused. The load stays open, so gates go on being dropped with reason 5,
and ``TABLE_LOAD`` bit 1 is set. The flag clears at the next open and at a
close that is taken. A close with no load open changes nothing, the flag
included.

For example, a host that changes from uniform to 2:3 and writes release
1.0's 32 threshold entries (0 to 31) inside the load is refused at the
close, because entries 32 to 36 are missing. ``TABLE_LOAD`` then reads
0x00000007 (loading, close refused for missing thresholds, uniform tag).
Release 1.1 read 0x00000003 there, without the reason. Once the host has
written entries 32 to 36 and closed again without a CRC, it reads
0x00000180 (2:3 tag, unchecked). Release 1.0's list
holds entries 1 to 28, so it is enough for a uniform close.

A gate is dropped when one of these holds at its first beat:

* a load is open (reason 5),
* ``vec_radial.ratio`` differs from the tag (reason 6),
* an earlier gate with the same ``vec_radial.radial`` was dropped (that
  gate's reason).

When both of the first two hold, the reason is 5. The third rule keeps a
radial that lost a gate in a load dropped after the close, so the moment
estimator never gets part of a radial as valid. A gate of another radial
number starts clean, which matters only if a dropped radial's last gate
never arrives.

A dropped gate's 128 beats are taken at the usual rate and nothing of it is
sent, unless the gate is its radial's last. That one leaves as a single drop
beat: ``flt_valid`` and ``flt_drop`` with ``flt_index`` 127,
``flt_last_gate`` set, the gate's own ``flt_gate``, zero samples, and
``flt_radial`` with ``invalid`` set and ``reason`` 5 or 6. ``flt_order``,
``flt_bypass`` and the noise factors keep the values of the last gate sent
and mean nothing on a drop beat. ``DROPPED`` counts drop beats by reason.
The gate count in ``STATUS`` counts only gates sent whole, while the order
and bypass of ``STATUS`` and the estimate in ``CSR`` take a gate's values
when its fit starts, so a gate cut during its fit (below) shows there.

For example, a uniform radial of 1,840 gates that reaches the unit after
the tag has been set to 2:3 produces no output for gates 0 to 1,838 and one
drop beat with ``flt_gate`` 1,839 and reason 6, and ``DROPPED`` [31:16]
goes up by one.

A load can also open while a gate is in the unit, and its first basis
writes can then reach entries that the gate's fit has still to read. A gate
is therefore dropped too when the load opens at any time between its first
beat in and its last beat out. If the load opens
before the fit starts, nothing of the gate is sent. If it opens during the
fit, the beats already sent stay and the rest are held back, and for the
radial's last gate the drop beat takes the place of beat 127. Beats that
leave in the two cycles after the cycle of the opening write still go out,
because their basis reads were about ten cycles earlier, and later ones are
held back. A fit at order 36 sends a beat every 38 cycles, so a load opened
2,000 cycles into it leaves about 52 beats sent. The moment estimator can
therefore see the first beats of a gate, never its beat 127, followed by the
drop beat of the same radial, and it must discard them. The bit-exact model
works gate by gate and has no partial gate.

Checked close
-------------

Release 1.2 checks a load's tables before an armed close is taken
(``TABLE_LOAD`` and ``TABLE_CRC`` in the register section define the
image, its CRC and the refusal reasons). The check is a read-back sweep of
the unit's own tables through the read ports that the gates use, so it sees
exactly what a gate would read. Each table is held once, and the
threshold table's second read port, the one behind the ``THRESHOLD``
register, shares its contents and is not read by the sweep.

The sweep starts in the first cycle after the close's write in which the
gate sequence holds no gate, that is between two gates. A gate that is
being projected or fitted is left to finish, at most about 10,500 cycles.
Gates that arrive after that are dropped like every gate in a load, and a
dropped gate reads none of the three tables, so the sweep has the read
ports to itself and ``vec_ready`` is unchanged. The sweep reads the 4,884
entries in image order, rebuilds each entry's register word and shifts the
class code and then each word, least significant bit first, through a
bit-serial CRC-32 register. This is 8 + 4,884 x 32 = 156,296 cycles (1.63 ms
at 96 MHz). The close is taken or refused at most 64 cycles after the last
bit, so between 156,296 and 156,400 cycles after the sweep starts.
``tables_loading`` falls in the cycle after a taken armed close, and for an
unarmed close in the cycle after its write, as before.

The check running bit (``TABLE_LOAD`` bit 5) is set in the cycle after the
armed close's write and clears when the close is taken or refused. A write
that stops the check (reason 4) and an open clear it in the cycle after
their edge, and ``proc_rst`` one edge later. Like the loading mark, the check's state bits are
set only at configuration and by the register port, except that
``proc_rst`` turns a running check into a refusal with reason 3. The sweep
counters and the CRC register themselves are reset synchronously from a
registered copy of ``proc_rst``, so the refusal is recorded even when
proc_clk stops after a single edge of the reset.

When a write that stops the check, an open or ``proc_rst`` comes in the
same cycle as the sweep's verdict, the stopping event wins. The close is
then refused with reason 4 or 3, or the load is opened afresh, and
``SWEEP_CRC`` keeps its earlier value.

Cycle count
-----------

For order P, with beats arriving back to back, a gate takes

  128 (load) + (P_MAX + 2) x 129 (energy and projection passes) + 12 L (squares)
  + at most 77 (log codes) + (P_MAX + 1) (threshold scan) + 128 (P + 2) (fit) + about 30

cycles from its first beat to its last filtered beat, with P_MAX of the
loaded class. For the uniform class this is release 1.0's count. At 2:3 with
order 36 and L = 37 it is at most 10,482 cycles, against the 23,893 cycles
per gate vector of the shortest staggered dwell.

These figures were measured in Verilator with no input stalls, on the
working tree on top of 43b9740. The uniform rows come from the unit test's
case and the 2:3 rows from a run of the unit with the 2:3 tables loaded.

.. list-table::
   :header-rows: 1

   * - Gate
     - First beat in to last beat out
     - First beat out
   * - uniform, bypassed
     - 4,694
     - 4,440
   * - uniform, order 0
     - 4,694
     - 4,440
   * - uniform, order 24
     - 7,766
     - 4,464
   * - uniform, order 28
     - 8,277
     - 4,467
   * - 2:3, bypassed, L = 29
     - 5,732
     - 5,478
   * - 2:3, order 0, L = 29
     - 5,732
     - 5,478
   * - 2:3, order 36, L = 29
     - 10,340
     - 5,514
   * - 2:3, order 36, L = 37
     - 10,438
     - 5,612
   * - dropped last gate
     - 130 (drop beat)
     - 130

Release 1.0's unit and testbench, built from 7c66995 with its own table
package, gave the same log of the unit test's case as the update: every
output beat and register read in the same cycle, with no stalls, with 25 %
stalls on seeds 1 and 2 and with 50 % stalls on seed 7. A uniform gate
therefore keeps release 1.0's timing cycle for cycle.

A dropped gate that is not its radial's last frees the unit 130 cycles after
its first beat, so a dropped radial drains at about one gate per 130 cycles.
The budget is 20,480 cycles per gate vector in uniform PRT. The next gate can
start loading two cycles after the last filtered beat of the previous one.

Resets and configuration
------------------------

``proc_rst`` drops the gate in the unit (its beats and any output not yet
sent), stops the lookup, clears the gate counter and ``DROPPED``, and
forgets which radial was being dropped. Registers, the threshold, basis and
noise tables, the bypass map, the class tag, the loading mark, the record
of threshold entries written, the close-refused flag and its reason, the
check's armed and unchecked bits, ``TABLE_CRC`` and ``SWEEP_CRC`` keep their
contents, so a restart after a clock fault needs no host access. A check
that ``proc_rst`` meets ends as a refusal with reason 3 and stays armed
(Checked close). A load that a clock fault cuts therefore stays open, and
every gate is dropped until the host closes it. The threshold entries
written before the fault still count at that close. ``vec_ready`` is low
during ``proc_rst``, and the first beat after reset can be offered in the
first cycle after ``proc_rst`` is released.

Resources and timing
--------------------

The figures below come from a synthesis of the unit alone with the options
of ``flow/unit_stat.sh`` (``synth_ecp5 -nowidelut -noflatten``, top
``clutter_filter``), and LUT counts LUT4 + 2 CCU2C + 4 DPR16X4 as that
script does. The release 1.0 column is the same synthesis of release 1.0's
unit on the working tree on top of 43b9740, close to the whole-design
baseline of 4,817 LUTs and 7,007 flip-flops. The release 1.1 column is the
unit of fa2ffa4 and the release 1.2 column that of the working tree on top
of fa2ffa4.

.. list-table::
   :header-rows: 1

   * - Resource
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Where
   * - LUT
     - 4,795
     - 4,893
     - 5,267
     - includes 77 distributed-RAM cells (threshold and noise tables)
   * - FF
     - 7,012
     - 6,866
     - 7,064
     -
   * - DP16KD
     - 43
     - 46
     - 46
     - 37 map, 5 basis, 2 per channel (samples with I coefficients, and
       Q coefficients)
   * - MULT18X18D
     - 13
     - 13
     - 13
     - 2 projection and 4 fit multipliers per channel, 1 for the squares

In the whole design, ``flow/unit_stat.sh`` on the working tree on top of
fa2ffa4 gave the unit 5,266 LUTs, 7,087 flip-flops, 46 DP16KD and 13
multipliers, against the baseline's 4,817, 7,007, 43 and 13 (+9.3 %,
+1.1 %, +7.0 % and 0), which leaves 32 LUTs of the tenth. Release 1.1 gave
4,933 LUTs and 6,889 flip-flops in ``make unit-stat`` of the release run of
1ea4298, so the checked close costs 333 LUTs and 198 flip-flops. Most of
them are the sweep's word and CRC registers, its entry counter, the
comparison with ``TABLE_CRC`` and the two CRC registers behind the read
port. The table values need no multiplexer, because during the sweep every
read port but the one of the current table reads zero (the basis banks for
a bank number past the last, the noise tables for their unused rows 37 to
47 and the threshold register through a mask), so a value is the OR of the
ports. The unit's budget in the requirements is 10,000 LUTs, 48 block RAMs
and 16 multipliers, and the update may add a tenth to each release 1.0
figure (47 block RAMs and 14 multipliers at most).

The coefficient stores moved from distributed RAM into block RAM. With 37
orders, release 1.0's store of 70 bits per order and channel would have
needed a third bank of 16 x 4 cells and a three-way read multiplexer, about
260 LUTs more. Each channel now keeps its I coefficients in the free words
of its sample store (from word 128) and its Q coefficients in a block RAM
of their own. The sample store has one read port, so a fit reads its sample
in the gap cycle after the sample's last product, a cycle later than
before, and the sample delay before the subtraction is one stage shorter.
The squares take the coefficients through one more register, which the
drain cycles before the log codes absorb, so no count changes.

The basis table is five banks of 1,024 x 18 written out by hand. Each bank
takes the next address from the counters, one cycle before the registered
address of the other tables, and a bank that does not hold the entry
clears its output with its own synchronous reset. The cycle gained pays for
a register after an OR of two banks, and the basis still reaches the
multipliers in the same cycle as before. The inferred table of five blocks
had a three-level multiplexer behind the block outputs and missed 128 MHz
(127.1 and 125.3 MHz on seeds 1 and 2), and a one-hot mask in the fabric
still took two levels. The stores and banks are marked ``no_rw_check``.
Without it Yosys added read-during-write bypass logic to every block, about
250 LUTs and 340 flip-flops, although no read whose data is used meets a
write to its own word.

Out of context (``flow/ooc.sh`` at 128 MHz with ``PLACER=heap``, as
``flow/ooc_all.sh`` runs this unit) the working tree on top of fa2ffa4
reached 146.0 MHz on seed 1 and 162.4 MHz on seed 2, with 5,769 TRELLIS_COMB
and 7,064 TRELLIS_FF. The unit of fa2ffa4 reached 140.3 and 152.4 MHz with
the same settings, with 5,375 TRELLIS_COMB. On both seeds the worst path of
release 1.2 is the sweep's noise read, from one of its registers (the lag
select on seed 1, the running flag on seed 2) through the address
multiplexer, a noise RAM cell and its bank multiplexer into the OR of the
read ports (1.48 ns of logic and 5.37 ns of routing on seed 1). Its value is
used 32 cycles later, but the path is timed as a single cycle like every
other. Release 1.1's worst paths were a map block output into its holding
register (seed 1) and the sequencer's state through the bank select into a
basis block's reset pin (seed 2). The sweep reaches the basis banks through
a 2:1 multiplexer on the sample address bits and on the projection side of
the order bits, and in the synthesized netlist the sequencer's state reaches
a basis block's reset pin through four LUT levels and its order address
through three, against five and three in release 1.1. The static placer was
not tried on this netlist. The accumulators are a single adder with a
synchronous clear into the register, so each feedback loop is one carry
chain. The clear costs one idle cycle between sums, which is the gap cycle
in the counts above.

Model
-----

``model/clutter.py`` is the bit-exact model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Use
   * - ``filter_dwell(h, v, radial_info, tables)``
     - filters every gate of a dwell and returns the vectors with order,
       bypass, noise factors and csr per gate
   * - ``filter_and_moments(h, v, radial_info, moments, tables)``
     - filter_dwell followed by a moment estimator model given as a function
   * - ``register_write(tables, offset, data)``
     - applies a host write to the model's copy of the registers and tables
   * - ``gaussian_echo(rng, count, power, velocity, width)``
     - echoes with a Gaussian spectrum at the full-size PRT
   * - ``suppression_statistic(dwells, cnr_db, noise_rms, seed)``
     - the clutter suppression figure below, with its conditions

Results
-------

The suppression statistic generates one gate per dwell of 0.25 m/s clutter
at zero velocity plus white noise (16 LSB rms per component) on H and V, at
the class's pulse times and full-size T1 (1,840 ticks uniform, 1,848
staggered). It lets the estimator pick the order from clutter plus noise
with the class's tables, applies that order to the clutter alone, and
divides the clutter power in by the residue power out, summed over all
dwells. ``suppression_statistic(dwells=1000, cnr_db, ratio)``, seed 1, on
the working tree on top of 2decb95 gave:

.. list-table::
   :header-rows: 1

   * - Clutter to noise
     - Uniform
     - 2:3
     - 3:4
   * - 40 dB
     - 55.5 dB, orders 24 to 26 (24.8)
     - 54.7 dB, orders 29 to 33 (30.9)
     - 55.2 dB, orders 28 to 30 (28.9)
   * - 50 dB
     - 65.1 dB, orders 26 to 28 (27.6)
     - 63.2 dB, orders 31 to 36 (34.5)
     - 64.7 dB, orders 30 to 36 (32.5)
   * - 60 dB
     - 66.9 dB, orders 27 to 28 (27.9)
     - 65.3 dB, orders 31 to 36 (35.2)
     - 69.3 dB, orders 31 to 36 (34.5)

The mean order is in parentheses. The target of 50 dB is met in every class
at every level. ``make stats`` runs the same function at 50 dB over 400
dwells for each class.

Tests
-----

The unit test (``tests/clutter/run.py``, check ``clutter``) builds the
testbench in Verilator and plays the eight command files of
``tests/cases/clutter`` with 25 % input stalls. It compares everything the
unit gives with ``model/clutter.py`` bit for bit: every output beat with its
samples, order, bypass flag, noise factors, drop flag and the whole
``flt_radial``, every register read, and every edge of ``tables_loading``.
The expected values come from the model's ``process_gate``,
``register_write`` and ``register_read`` run over the same commands.
``tables_loading`` must rise in the cycle after the ``TABLE_LOAD`` write
that opens a load, and fall in the cycle after the write of an unarmed close
that is taken or in the cycle after an armed close's check ends with a
match (Checked close), and at no other time, resets included.
``tests/clutter/gen_cases.py`` writes the files, and each table load in
them is built from the write list of ``model/basis_gen.py --load``. The
first six files are release 1.1's. Their loads leave out the ``TABLE_CRC``
write (``--unchecked``), and the generator still writes them exactly as
before.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case file
     - What it covers
   * - ``clutter_case.txt``
     - release 1.0's register script, unchanged: clutter from none to
       70 dB, all-zero and full-scale vectors, forced orders 0, 24, 28 and a
       clamped 31, a three-order estimate, changed thresholds, loaded basis
       and noise entries, a dwell over a clean row and a cluttered row, the
       seam bins of rows 0, 1 and 359, sweeps across 0 degrees both ways,
       the map switched off, a gate past the last map column, a host write
       that collides with a lookup, a reset in mid-gate and an access in
       the first cycle after it
   * - ``staggered.txt``
     - the uniform class at configuration, where a forced order of 30 and
       an L of 40 read back as 28 and 29, a full 2:3 load closed with
       class 1, a 2:3 dwell with clutter from none to 70 dB (the estimate
       takes 10 of its 13 gates above order 28, up to 36), forced orders
       29 to 36 with STATUS read after each, forced order and L clamped at
       36 and 37, thresholds 36 and 63, basis entry 4,735 and noise entry 146
       written and entries 4,736, 8,191, 147, 148 and 255 ignored (gates at
       forced orders 36, 5 and 0 show any alias), a bypassed 2:3 gate, a
       2:3 dwell at T1 = 2,000 ticks, uniform and 3:4 dwells against the
       2:3 tag, the same for a full 3:4 load, the uniform load back, and
       ``DROPPED`` before and after ``proc_rst``
   * - ``table_load.txt``
     - a radial that ends before the load opens, a 2:3 load opened during
       gate 2 of a uniform radial with gate 3 sent during the load and the
       last gate after the close, a uniform dwell after the close and a 2:3
       dwell filtered, a 3:4 load cut by ``proc_rst`` (the mark and the tag
       stay, ``DROPPED`` clears, gates are dropped until the host loads
       again and closes), a close with class code 3, which is refused, and
       a load of the 3:4 thresholds alone, opened during a 3:4 gate and
       closed after it
   * - ``close_refused.txt``
     - a 2:3 load with every entry but threshold 36, whose close is
       refused while a 2:3 and a uniform dwell meet the open load, then
       threshold 36 and a second close, which is taken, and a 2:3 dwell
       with clutter up to 70 dB. Then a uniform load with threshold entries
       1 to 28 only, which is taken, a 2:3 load in which threshold 1 is only
       selected (bit 31 set), which is refused, and a new open before a full
       2:3 load
   * - ``load_sending.txt``
     - loads opened after 40 beats of a middle gate, after 126 beats of a
       radial's last gate and while a gate is being projected, before its
       first beat. The beats already sent stay and match the model, no
       further beat of that gate leaves, the radial ends with a drop beat
       of reason 5, and the next radial is filtered after each close
   * - ``close_clamp.txt``
     - a 2:3 load with forced order 36 and L 37, a close with no load open
       and a refused close, which leave ``CONTROL`` alone, and the taken
       uniform close, which clamps ``CONTROL`` to 28 and 29, seen at the
       ports as order 28 and as the uniform estimate
   * - ``checked_close.txt``
     - ``TABLE_CRC`` and ``SWEEP_CRC`` at configuration. Armed loads that
       leave out basis vector 20 (2:3), the noise entry of order 30 and lag
       1 (3:4) and threshold 33 (uniform, which the threshold rule passes),
       each refused with reason 2 while a radial is dropped, then taken once
       the entries are written and the close repeated. A 2:3 load without
       threshold 36, refused at once with reason 1. A 3:4 load with basis
       entry 3,000 changed after its CRC was computed. The 3:4 image with its
       own CRC closed with the 2:3 code and the uniform image closed as 2:3,
       each refused and then taken with its own code. Class code 3 in an
       armed close (reason 5). A release 1.1 load, taken at once with bit 7
       set, and a checked load with the CRC written first, taken with bit 7
       clear. ``SWEEP_CRC`` is read after every check
   * - ``check_events.txt``
     - ``proc_rst`` 40,000 cycles into a 2:3 sweep (reason 3, the load
       stays open and armed, a radial is dropped, and the repeated close is
       taken). A checked reload of the 2:3 thresholds opened while a gate is
       projected, whose close is written before that gate leaves and waits
       for it, with the radial's last gate arriving during the check. A
       basis, a noise, a threshold and a ``TABLE_CRC`` write, each 20,000
       cycles into a 3:4 sweep (reason 4, ``SWEEP_CRC`` unchanged).
       ``CONTROL``, map, select-only and ignored table writes and a 2:3 close
       during a 3:4 sweep, which is still taken as 3:4 while a 3:4 radial is
       dropped. An open inside a uniform sweep, which disarms the check, and
       the unarmed close after it

Each file also checks that it reaches what it was written for, on the
model's side: the bypass outcomes, the collision and the spread of orders
of release 1.0's script, estimated orders above 28 up to 36 in both
staggered classes, and the drop beats and their reasons. In
``table_load.txt`` radial 10 is untouched, radial 11 keeps gates 0 and 1
and ends with one drop beat of reason 5, radial 12 ends with reason 6,
radials 14, 15 and 16 with reason 5, and radial 18 loses the gate that the
threshold load met and ends with reason 5. The two files of the checked
close check the outcome of every check in the model, the one close written
with a gate inside and a gate above order 28 in the staggered radials after
the closes.

The close rule is checked on the RTL's own output as well, against values
that the rule fixes, so that a slip shared by the model and the RTL cannot
pass. In ``table_load.txt`` ``TABLE_LOAD`` must read 0x000, 0x001, 0x180,
0x181, 0x197 and 0x280 in turn, the fifth after the close with class code
3. In ``close_refused.txt`` it must read 0x007, 0x180, 0x080, 0x087, 0x081
and 0x180, and ``INFO`` 28, 36, 28 and 36. Bits 0, 1 and [9:8] are release
1.1's, and release 1.2 adds bit 7 after a close taken without the check and
the reason of a refused close in [4:2]. Radials 50, 51 and 54 must each
end with one drop beat of reason 5 and nothing else, radials 52, 53 and 55
must be sent whole, radial 52 must have a gate above order 28, which only
the 2:3 thresholds give, and ``DROPPED`` must read 2 and then 3.

On the working tree on top of c3ba719, with the close rule in the RTL and
the model, ``python3 tests/clutter/run.py`` printed these tallies:

.. list-table::
   :header-rows: 1

   * - Case file
     - Passed
     - Failed
     - Longest gate, first beat in to last beat out
   * - build, lint and tables
     - 3
     - 0
     -
   * - ``clutter_case.txt``
     - 59
     - 0
     - 8,325 cycles (order 28)
   * - ``staggered.txt``
     - 123
     - 0
     - 10,473 cycles (order 36)
   * - ``table_load.txt``
     - 41
     - 0
     - 10,377 cycles (order 36)
   * - ``close_refused.txt``
     - 37
     - 0
     - 10,377 cycles (order 36)
   * - all
     - 263
     - 0
     - budget 20,480

With the two later files, on the working tree on top of 537e3c8 with the
registered table writes, the run printed 347 passed, 0 failed
(``load_sending.txt`` 48, ``close_clamp.txt`` 36). The testbench's ``S``
command times a register write to a number of output beats of one gate.
A fault that lets the remaining beats leave fails six checks of
``load_sending.txt``, one that drops a gate only while its inputs are
taken fails twenty, and a fault that removes the close clamp fails six of
``close_clamp.txt``. None of these faults fails the four earlier files.

The RTL of c3ba719, which takes every close, failed six checks of these
files together with the model of c3ba719: the ``TABLE_LOAD`` reads of both
files and the ``INFO`` reads, drop beats, filtered radials and ``DROPPED``
reads of ``close_refused.txt``. The check on the orders of radial 52 passes
there, and the first fault below makes it fail. Each of these faults,
planted alone in a copy of the working tree's ``clutter_filter.sv``, made
the listed files fail in a run of ``table_load.txt`` and
``close_refused.txt``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Failing case files
   * - ``THRESHOLD`` writes ignored while a load is open
     - ``table_load.txt``, ``close_refused.txt``
   * - a uniform close needs entries 1 to 36
     - ``close_refused.txt``
   * - a ``THRESHOLD`` write with bit 31 set counts as written
     - ``close_refused.txt``
   * - the record of written entries kept through an open
     - ``close_refused.txt``
   * - a staggered close needs entries 1 to 35 only
     - ``close_refused.txt``
   * - bit 1 kept through an open
     - ``close_refused.txt``
   * - bit 1 kept through a taken close
     - ``table_load.txt``, ``close_refused.txt``
   * - a close with class code 3 ignored without setting bit 1
     - ``table_load.txt``

These faults, each planted alone in a copy of the ``clutter_filter.sv`` of
48e0686, made the listed files fail:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Failing case files
   * - a dropped radial's later gates not dropped
     - ``table_load.txt`` (and lint)
   * - the loading mark cleared by ``proc_rst``
     - ``table_load.txt`` (and lint)
   * - a close with class code 3 taken
     - ``table_load.txt``
   * - ``BASIS_WRITE`` entry cut to 12 bits
     - ``staggered.txt``, ``table_load.txt``
   * - ``NOISE_WRITE`` order cut to 5 bits
     - ``staggered.txt``, ``table_load.txt``
   * - forced order clamped at 28 in every class
     - ``staggered.txt``
   * - reasons 5 and 6 swapped
     - ``staggered.txt``, ``table_load.txt``
   * - ``tables_loading`` one cycle late
     - ``staggered.txt``, ``table_load.txt``
   * - STATUS without order bit 5
     - ``staggered.txt``
   * - a load opened during a gate does not drop it
     - ``table_load.txt``
   * - ``DROPPED`` kept through ``proc_rst``
     - ``staggered.txt``, ``table_load.txt``

In release 1.0, three faults planted in copies of the RTL each made
``clutter_case.txt`` fail: the collision re-read removed, the map address
wrap after row 359 removed and the low coefficient part sign-extended. Two
other faults were equivalent in practice. Removing the row counter's own
wrap changes nothing, because a walk passes row 359 at most once, and an
output rounding constant one below 2^29 differs only on exact ties.

The checked close is held to fixed values in the same way. In
``checked_close.txt`` ``TABLE_LOAD`` must read 0x000, 0x061, 0x04B, 0x06B,
0x100, 0x14B, 0x200, 0x24B, 0x000, 0x047, 0x100, 0x14B, 0x200, 0x24B,
0x200, 0x24B, 0x000, 0x057, 0x000, 0x180 and 0x200, and in
``check_events.txt`` 0x061, 0x061, 0x04F, 0x06F, 0x100, 0x161, 0x100, four
times 0x153, then 0x173, 0x200, 0x201 and 0x080. Each ``SWEEP_CRC`` and
``TABLE_CRC`` read must equal the CRC that ``image_crc`` of
``model/basis_gen.py`` gives for the tables that the load left, built from
the class tables with the one entry changed and not from the model's state.
For example, the 2:3 load without vector 20 keeps the uniform vector there
and must read 0x63E0F754, and the 3:4 image closed with the 2:3 code
0x89941E4D. The drop beats, the radials sent whole and ``DROPPED`` are fixed
as well.

Every check is also timed on the RTL's log. The testbench's ``T`` command
reads ``TABLE_LOAD`` every four cycles until bit 5 is clear, and ``D``
waits a given number of cycles. A check must end, by the fall of
``tables_loading`` for a taken close and by bit 5 clearing for a refused
one, 156,296 to 156,400 cycles after its sweep starts. The sweep starts in
the cycle after the close's write. A gate that the load met after its first
beat holds it back at least until that gate's projection ends, 128 +
(P_MAX + 2) x 129 cycles after its first beat, and at most until 20,480
cycles after that beat. A ``proc_rst`` or a write that is to stop a check
must come after the latest start and before the earliest end.

With the checked close in the RTL and the model, ``python3
tests/clutter/run.py`` on the working tree on top of 453c42b printed the
tallies below, and so did seeds 2 and 7. In that run an idle unit took an
armed close 156,299 cycles after its write, and the close written with a
gate inside 160,552 cycles after its write. The same run with ``--rtl``
naming the ``clutter_filter.sv`` of 453c42b, which has no check, gave the
second column. The six earlier files fail there only on their
``TABLE_LOAD`` reads, which now carry bit 7 and the reasons.

.. list-table::
   :header-rows: 1

   * - Case file
     - Working tree (passed, failed)
     - RTL of 453c42b (passed, failed)
   * - build, lint and tables
     - 3, 0
     - 3, 0
   * - ``clutter_case.txt``
     - 59, 0
     - 59, 0
   * - ``staggered.txt``
     - 123, 0
     - 119, 4
   * - ``table_load.txt``
     - 41, 0
     - 36, 5
   * - ``close_refused.txt``
     - 37, 0
     - 30, 7
   * - ``load_sending.txt``
     - 48, 0
     - 42, 6
   * - ``close_clamp.txt``
     - 36, 0
     - 30, 6
   * - ``checked_close.txt``
     - 78, 0
     - 19, 59
   * - ``check_events.txt``
     - 64, 0
     - 21, 43
   * - all
     - 489, 0
     - 359, 130

Each of these faults, planted alone in a copy of the working tree's
``clutter_filter.sv``, made the listed file fail. In the first two the
RTL's own assertions on the sweep's start and length were made to print
instead of stopping the run, so that the testbench's timing checks alone
are seen.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Failing checks
   * - the sweep starts while a gate is projected
     - ``check_events.txt``, the fall of ``tables_loading`` and the end of
       that check (2)
   * - the close decided 150 cycles late
     - ``checked_close.txt``, every check's end and the falls of
       ``tables_loading`` (16)
   * - ``proc_rst`` does not stop the check
     - ``check_events.txt`` (5)
   * - a table or ``TABLE_CRC`` write does not stop the check
     - ``check_events.txt`` (8)
   * - a close written while the check runs is taken
     - ``check_events.txt`` (17)
   * - the CRC seeded with class code 0
     - ``checked_close.txt`` (49)
   * - bit 7 never set
     - ``table_load.txt``, ``close_refused.txt``, ``load_sending.txt``,
       ``close_clamp.txt``, ``checked_close.txt`` and ``check_events.txt``
       (27)
   * - ``TABLE_CRC`` cleared by ``proc_rst``
     - ``check_events.txt`` (34)
   * - ``DROPPED`` does not count reason 5
     - ``check_events.txt`` (2)

Throw-away copies of the model, the testbench and the case generator made
the rest of the new checks fail: a model that takes every checked close, a
model whose ``proc_rst`` leaves the check running, a ``T`` command that logs
nothing after a single read, a reset and a write placed after the sweep's
end, the reload's open written after its gate left, weaker clutter on a 2:3
radial and a case that never polls its last check.

Not covered: the map contents are not readable from the host, ``DROPPED``
is not run to its stop at 0xFFFF, a load that opens while a gate is being
sent out is not tried (this section does not say what leaves then), and no
gate-level or four-state run was made of this unit. Of the checked close, a
``proc_rst``, a table write or an open while the close waits for a gate, a
write while ``proc_rst`` is asserted, a ``TABLE_CRC`` write outside a load
and a ``THRESHOLD`` write above entry 36 during a sweep are not tried. The
sweep's start is not seen at the ports, so the timing checks bound it from
the close's write and the gate inside.
