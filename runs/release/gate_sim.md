# Gate-level smoke test

`tests/release/gate_sim.sh` (`make gate-sim`) simulates the synthesized
netlist of rsp_top in Verilator 5.046. Yosys writes the netlist as Verilog
(`read_json`, `write_verilog -noattr`), and it runs with the ECP5 models of
the Yosys installation (`cells_sim.v` without its DP16KD, and `simcells.v`
for two tristate buffers) and the project's models of EHXPLLL, DCCA, DELAYF,
IDDRX1F, ODDRX1F, USRMCLK, MULT18X18D and DP16KD. Two testbenches run on
it. The top-level testbench `sim/tb/tb_top.sv` runs the `gate` scenario
through the whole signal chain and compares every frame with the chain
model. The idle testbench `tests/release/tb_gate.sv` checks the levels and
the register link with the proc domain in reset, and it also runs on the
RTL, which shows that the expected levels are those of the design.

## Release RTL

`make gate-sim` ran on commit 17d7226, the release RTL, from a fresh clone
(synthesis stamp a70429ac), from 13:30 to 14:29 UTC beside the eighteenth
place and route and the coverage run (load 7 to 14 on 15 cores). The first
attempt, on commit e0b9c82, did not build the chain testbench: the reset
guard and reset probe that `tb_top` gained for the `resets` case read nets
inside the design that the flat netlist does not have, and the chain bench
lacked their files. Commit a6c57b1 gives the netlist build stand-ins for
both (`GATE_NETLIST`, doc/verification.rst) and reads `eth_rx_clk` and
`eth_rx_rst` through the probe instance, because the `basic` case sends
its power-up ARP in the first eth_rx_clk cycle. The netlist now also holds
the RGMII receive DELAYG cells and the OFS1P3DX trigger registers, which
ran with their models.

    PASS RTL reference (35 passed, 0 failed)
    PASS gate-level netlist (35 passed, 0 failed)
    PASS planted netlist with sram_zz tied high fails
    PASS chain on the netlist, 2330 s (compare: 1 of 1 moments frames and 128 of 128 time-series frames match the chain model; R11 fit margin not checked)
    PASS planted chain netlist with a stuck downconverter input bit fails (compare: 0 of 1 moments frames and 0 of 128 time-series frames match the chain model)
    7 passed, 0 failed

The crossing latency (10 samples on every channel) and the SRAM traffic
(1,024 reads, 1,024 writes, one turn) are those of the earlier runs below.
The testbench models of this run are those of 17d7226. A second run on
commit b2a58eb, the same RTL with the PLL and PHY model changes of the
rates build (runs/testbench_speed.md), from 14:35 to 15:34 UTC, gave the
same lines with the chain run at 2,327 s, 7 passed, 0 failed. The reset
guard is not built on the netlist in either.

## Signal chain on the netlist

The `gate` scenario (`tests/cases/top_gate.txt`) is the shortest that
still does everything the release asks of this run. The link comes up
(ARP, session, IDENTITY), the ADC models send the test pattern so that the
lane check passes, the supervisor reaches run, and one dwell of 128 pulses
leaves as one moments frame and 128 time-series frames. It has 4 gates at
a PRT of 8 ticks (13.3 us), the shortest the timer accepts for 4 gates
behind the default blanking of 4 ticks, and clutter on gates 1 and 2. The
dwell is fixed at 128 pulses, and the supervisor's 1 ms wait for the data
clocks comes before run, so the whole case is 3.566 ms of simulated time.
On the RTL, built and run with the commands of `tests/top/run.sh` (its
`gate` case), it passes in 340 s.

The testbench, its models and the comparison are the same code as in the
RTL runs. It reads 28 nets inside rsp_top by name. We listed the
declarations that `write_verilog` gives for the flat netlist and checked
which of those nets are there and driven by logic:

| Probe | In the netlist | Gate-level run |
|---|---|---|
| proc_clk, proc_rst, ctrl_rst, eth_tx_clk, adc_h/v/b_sample, pulse_start, pulse_info, fit_valid, fit, gate_tag, sram_dq_t, vec_ready, vec_last_gate, vec_index, ethernet.queue_ready, flash.mclk_out.MCLK | kept and driven | read directly; the four structures are retyped in the copy of the netlist |
| adc_h_valid, adc_v_valid, adc_b_valid | not kept | rebuilt from `capture_x.core.crossing.running` and `read_rst`, as the RTL writes the flop |
| gate_valid | not kept, and gate_fit.pulse is `1'hx` (the corner turn never reads it) | held low, so the R11 margin assertion does not run |
| vec_valid, test_eth_tx_rst | not kept | constants; only the `cut` case uses them |

`tests/release/gate_probes.svh` holds the rebuilt flops and stand-ins, and
the script includes it at the end of the netlist's module, so no copy of
the port list is needed. The first run used gate_fit.pulse as the netlist
gives it and failed with `127 fits queued after gate 0 reached the
derotator`, because the sixteen `1'hx` bits read as a constant. That is how
we found that a kept name does not mean kept logic.

The first runs also showed two faults in the testbench models, not in the
netlist. The SRAM pin model left its command pipeline uninitialised, so
with random initial values it saw a read at the first sram_clk edge that
no command had registered (`zbt_model: read data not stable or wrong around
the capture edge (fffffffff, expected 000000000)` at 1.037 ms). The
pipeline now starts empty, and the `zbt_*` runs are unchanged. The ODDRX1F
model has no power-up value, so with random values it sends a frame of no
bytes at 49 ns that the host counts as an error. Every flip-flop and memory
cell of the netlist has its power-up value in the cell models, so the
chain run starts the models from zero, as the RTL runs do.

### Planted fault

A copy of the netlist ties the D input of the H downconverter's input
register for bit 5 to 0, in place of the crossing output. tb_top's capture
check reads the crossing output, which keeps its true value, so only the
comparison with the chain model can catch the fault. The script requires
the planted run to fail with `differs from the model` and without a capture
error, and the real run to pass.

### Results

Every run used the netlist of synthesis stamp e37ab227 (commit 22dd26a,
RTL of 9704be1, the landed RTL) on a machine loaded with other jobs (load
average 20 to 35 on 15 cores). The last two rows come from the script and
testbench of commit e26cee6, the others from the steps that led to them.

| Run | Initial values | Result | Frames equal to the chain model | Wall time |
|---|---|---|---|---|
| RTL, `gate` case | zero | PASS | 1 of 1 moments, 128 of 128 time series | 340 s |
| netlist, first probe set, C++ -O0 | random | FAIL: 1 SRAM pin error, 127 late fits | 1 of 1, 128 of 128 | 2,979 s |
| netlist, first probe set, C++ -O1 | zero | FAIL: 127 late fits | 1 of 1, 128 of 128 | 1,042 s |
| netlist, script, C++ -O0 | random | FAIL: 1 host error (ODDRX1F frame at 49 ns) | 1 of 1, 128 of 128 | 2,416 s |
| netlist, script, C++ -O0 | zero | PASS | 1 of 1, 128 of 128 | 3,109 s |
| planted netlist, script | random | FAIL | 0 of 1, 0 of 128 | 2,388 s |
| planted netlist, script | zero | FAIL, as it must | 0 of 1, 0 of 128 | 2,885 s |

The passing run on the netlist:

    1038034812 epoch 1 channel 1: crossing latency 10 samples
    1038045231 epoch 1 channel 0: crossing latency 10 samples
    compare: 1 of 1 moments frames and 128 of 128 time-series frames match the chain model
    pulses 128, epochs 1, smallest fit margin 1073741824 cycles, SRAM reads 1024 writes 1024 turns 1 read-write-read 0, alarms 0
    case basic: PASS
    - Verilator: $finish at 4ms; walltime 3108.438 s; speed 1.660 us/s

The crossing latency (10 samples on every channel), the SRAM traffic and
the frames are those of the RTL run. The fit margin of 1073741824 is the
untouched start value, because the assertion is off.

### Build and run time

| Step | Wall time |
|---|---|
| synthesis (`make synth`, when the RTL changed) | about 5 min |
| build of the chain testbench on the netlist, `-j 4`, C++ -O0 | 706 to 906 s (verilation about 8 to 12 min, C++ about 3 min) |
| the same C++ at -O1 | 1,504 s for the C++ alone |
| chain run, 3.566 ms simulated, C++ -O0 | 2,416 to 3,109 s, about 1.7 us/s |
| chain run, C++ -O1 | 1,042 s, about 3.4 us/s |
| whole script (six builds one after another, runs beside them) | 4,608 s, `7 passed, 0 failed` |

Optimising the C++ made the run about three times faster (the two runs had
different initial values and machine load) but took 25 minutes longer to
compile, so the script stays at -O0. Because the builds now run
one at a time with four jobs and the chain runs take most of an hour, the
script takes about 77 minutes where it took 8 minutes before. Its last
lines:

    PASS chain on the netlist, 3109 s (compare: 1 of 1 moments frames and 128 of 128 time-series frames match the chain model; R11 fit margin not checked)
    PASS planted chain netlist with a stuck downconverter input bit fails (compare: 0 of 1 moments frames and 0 of 128 time-series frames match the chain model)
    7 passed, 0 failed

The planted run failed on every frame and had no capture error. The
script's check of it was also run once with the real netlist's log in place
of the planted one, and it reported the fault as not caught.

### What the chain run does not check

* the R11 fit margin, because gate_fit.pulse has no logic in the netlist;
  the derotator's own LATE_COUNT still has to read zero,
* the rebuilt crossing valid flops themselves (the netlist's own flops
  drive the downconverters, so an error there would still change the
  frames),
* any case but `gate`: the link, fault, reset, pause, cut and seam cases
  run on the RTL only, and `cut` cannot run on the netlist,
* timing, because every cell model has zero delay,
* unknown values, because Verilator has two states,
* the primitive models against vendor models.

## Idle link

The testbench runs the oscillators and a 96 MHz data clock on all three
ADCs, with fixed codes on the data pins, the flash model and the RGMII host
model. At 20 us it checks the idle levels below and counts 125 rising edges
of `rgmii_txc` in 1 us. It then checks that the board sends nothing for
20 us, asks for the board's address (ARP), opens a session and reads
IDENTITY (0x0000), waits for the flash to be released after the boot count
and record reads, and checks the levels again.

| Output | Expected | Why |
|---|---|---|
| trig_out, blank_out | 0 | timer never enabled |
| reboot_n | 1 | the erased boot record marks no update |
| sram_ce_n, sram_we_n | 1 | proc domain held in reset |
| sram_adv_ld_n, sram_cke_n, sram_oe_n, sram_zz, sram_bw_n | 0 | tied |
| adc_cs_n | 111 | no SPI access |
| rgmii_tx_ctl | 0 | nothing to send |
| phy_rst_n | 0 | held for 10 ms after reset |
| flash_cs_n | 1 after 28.4 us | boot count and record read finished |

The proc domain stays in reset throughout, because the supervisor's lane
check needs the ADC test pattern and the pins carry fixed codes.

### Why the netlist did not answer ARP

The first run (synthesis stamp 62d6aeb1, commit 49d6168) matched the RTL on
every idle level but never answered any of the 100 ARP requests. The cause
was in the simulation, not in the netlist. The ECP5 library of Yosys 0.69
declares DP16KD as an empty black box (`(* blackbox *)` in
`ecp5/cells_sim.v`), so in Verilator nothing drives its outputs and each of
the 66 block RAMs of the netlist reads one constant. The register link's
receive queue (`ethernet.rx_queue`, 512 words of 35 bits) is one DP16KD in
its 36-bit mode, so the link engine saw the same word at every position of
every frame and dropped each request. The reply, alarm, moment and time
series queues of the transmitter are block RAMs too.

We found it by probing the queue inside the netlist of stamp 986612a5,
which fails the same way. The frames passed the FCS check and were written
and read in full, but the word read never changed. The value 02d74d052 is
the random start value of the undriven RAM output (times in ps):

    41620000 probe frames_good 1, rx_queue wr_ptr 14 rd_ptr 0, OR of words read 000000000, stage_data 02d74d052
    92292000 probe frames_good 2, rx_queue wr_ptr 29 rd_ptr 15, OR of words read 02d74d052, stage_data 02d74d052
   142964000 probe frames_good 3, rx_queue wr_ptr 44 rd_ptr 30, OR of words read 02d74d052, stage_data 02d74d052

The same probe with a block RAM model reads changing words, and the board
answers the first request at 43.67 us. The other candidates (IDDRX1F and the
ARP filter, ODDRX1F, and clocks that pass through a cell) needed no change.
With the model in place the netlist run gives the same times as the RTL run.

### Fix

`sim/prim/DP16KD.sv` models the block RAM in the modes that synth_ecp5 uses:
ports of 1, 2, 4, 9 and 18 bits, the 36-bit mode with byte enables on
ADA[3:0] and the read on DOA and DOB, the three write modes, the chip select
decode, both reset modes and the INITVAL contents. It stops with an error on
an output register (REGMODE OUTREG) or an inverted clock, which the netlist
does not use. The script builds the netlist against a copy of `cells_sim.v`
with the black box removed.

The script now also checks the model. `tests/release/bram_cases.sv` holds
memories written like the RTL's (a frame FIFO store, a 36-bit store with
byte enables, a 2048 x 33 queue, a one-clock store read before write, and
tables of 1, 2, 4, 9 and 18 bits), which synth_ecp5 maps to every DP16KD
width. `tests/release/bram_tb.sv` runs the synthesized copy against its RTL
for 42,048 write clock cycles and compares every read. The same check with
the library black box in place of the model must fail, and it fails on all
ten cases. A model that does not step over bit 8 in the narrow widths was
also planted by hand once, and it failed the 1, 2 and 4-bit tables.

### Results

| Run | Netlist | RTL | Script | Gate-level run |
|---|---|---|---|---|
| before | stamp 62d6aeb1, commit 49d6168 | commit 49d6168 | 1 passed, 2 failed | 32 passed, 1 failed, no ARP reply in 5.1 ms |
| after | stamp 986612a5, RTL of commit fd9bcdc | commit cba03ff | 5 passed, 0 failed | 35 passed, 0 failed |
| after, clean checkout of cba03ff with the fix | stamp 535eacd0, commit cba03ff | commit cba03ff | 5 passed, 0 failed | 35 passed, 0 failed |
| after the SRAM pin registers became synchronous with GSR start-up values | stamp d92b6365, commit 192332b | commit 192332b | 5 passed, 0 failed | 35 passed, 0 failed |
| landed RTL | stamp e37ab227, commit 22dd26a (RTL of 9704be1) | commit 22dd26a | 5 passed, 0 failed | 35 passed, 0 failed |
| landed RTL, script with the chain run | stamp e37ab227 (RTL of 9704be1) | commit e26cee6 | 7 passed, 0 failed | 35 passed, 0 failed |

The netlist in `build/synth` was made before the RTL moved to cba03ff, so
the second run compares an older netlist with the current RTL. The third
run synthesized cba03ff itself. Both gate runs give the RTL's times:

    43670000 PASS ARP reply (1 frames from the board)
    48114000 PASS IDENTITY = 52535030
    35 passed, 0 failed

The planted copy (`sram_zz` tied high) fails on `sram_zz` at 20 us and at
the end, and the real netlist does not. The script took 7 min 53 s, of which
the gate-level build was 7.5 min and its run 49 us of simulated time in
2.5 s.

### Notes and what was not checked

Two edits are made to a copy of the netlist for the simulator only. The
C-port register parameters are removed from the MULT18X18D instances,
because the project's model has no C port and Verilator stops with an
internal error on an unknown parameter. The 36 TRELLIS_IO cells of
`sram_dq` are renamed to `gate_io`, because Verilator does not accept the
library model's test of `T` against z on a pad that reaches the top level.

The DP16KD model follows the layout of the Yosys mapping
(`brams_map_16kd.v`): 18-bit rows in 20-bit INITVAL slots, with the narrow
words stepping over bit 8 of each byte. It has not been compared with the
part or with a vendor model, so an error that Yosys and the model share
would not show here. The moment estimator's logarithm table is such a
4-bit table.

The proc domain stays in reset in the idle run, so the block RAMs and
multipliers of the processing chain run only in the chain run above and in
the block RAM model check.

Verilator is two-state, so this run cannot show an X on an output. The
four-state check stays with the Icarus smoke test of the elaborated RTL.
The ODDRX1F models start from random values, so the host sees a frame of no
bytes at 74 ns in both the RTL and the gate run. Host errors are counted
only from 20 us on.

## Release 1.1 netlist

`make gate-sim` ran on the clone of the twenty-eighth place and route,
whose RTL is that of commit 87ad107, with the probe file and testbench of
e7dd852 (synthesis stamp e57da6cb), from 07:52 UTC beside other runs. An
earlier start on the twenty-sixth run's netlist stopped in the chain
build: the release 1.1 netlist keeps `gate_valid` and `test_eth_tx_rst` as
nets, which the probe file still declared, and the `cut` case's new wait
reads `vec_ready`. The probe file now leaves the two nets to the netlist,
gives `vec_ready` a stand-in like `vec_valid`, and the fit margin (R11) is
checked on the RTL only, as the README already said.

    PASS block RAM model (10 passed, 0 failed)
    PASS library black box in place of the block RAM model fails
    gate-level netlist: 35 passed, 0 failed
    planted netlist with sram_zz tied high: 33 passed, 2 failed (FAIL sram_zz = 1, expected 0), as it must
    chain: compare: 1 of 1 moments frames, 0 of 0 invalid-radial messages and 128 of 128 time-series frames match the chain model
    chain: epoch 1 channel 0: crossing latency 9 samples

The chain on the netlist passed in 2,730 s, with the 9-sample crossing
latency of the release 1.1 PLL setting on all three channels.

The idle testbench's RTL reference failed at time 0 in this run:

    %Error: moments.sv:537: Assertion failed in tb_gate.dut.estimator: unique case, but multiple matches found for '1'h1'

That run starts every flop from a random value and never clocks the proc
domain, so the moment estimator's one-hot copy of its step keeps a random
value with several bits set, and the operand case of 87ad107 checks it in
combinational logic. In the device GSR loads the reset value. The RTL
build of the idle run now leaves out the case assertions
(`--no-assert-case`, tests/release/gate_sim.sh); every other build keeps
them. Built and run alone that way on the same RTL, it printed 35 passed,
0 failed, the figures of the netlist. The planted chain netlist, with a
stuck downconverter input bit, failed as it must (`case basic: FAIL` after
2,821 s). The script's own summary of this run did not complete, because
its file was replaced by the changed version while it ran, so the whole
script has still to run once with that change.

The whole script ran with that change in the release run of 69ee127, on
the same RTL: `7 passed, 0 failed` in 4,965 s beside the other release
steps, with `RTL reference (35 passed, 0 failed)`, `gate-level netlist (35
passed, 0 failed)` and the chain on the netlist matching the model (1 of 1
moments frames, 128 of 128 time-series frames, 3,755 s)
(runs/release/release_1_1.md).

## Release 1.2 netlist

`make gate-sim` on main at 446c256, whose RTL is that of ad0a109 (release
1.2 with the bypass map's banks starting all zero and the capture unit's
lane flags), the netlist of the thirtieth place and route. It ran from
21:36 to 22:13 UTC beside the four seeds, the bitstream and the
line-coverage run, and printed `7 passed, 0 failed`:

    PASS block RAM model (10 passed, 0 failed)
    PASS library black box in place of the block RAM model fails
    PASS RTL reference (35 passed, 0 failed)
    PASS gate-level netlist (35 passed, 0 failed)
    PASS planted netlist with sram_zz tied high fails
    PASS chain on the netlist, 1613 s (compare: 1 of 1 moments frames, 0 of 0 invalid-radial messages and 128 of 128 time-series frames match the chain model; R11 fit margin not checked)
    PASS planted chain netlist with a stuck downconverter input bit fails (compare: 0 of 1 moments frames, 0 of 0 invalid-radial messages and 0 of 128 time-series frames match the chain model)

This is not the release run of release 1.2, which has yet to repeat it.
