#!/usr/bin/env python3
"""Ethernet unit test: builds the script from model.eth, runs the Verilator
testbench and checks every step against the model."""

import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import eth  # noqa: E402

BUILD = ROOT / "build" / "eth" / "test"

BOARD_MAC = 0x025253500001
BOARD_IP = 0xC0A8010A
CONFIG = {"our_mac": BOARD_MAC, "our_ip": BOARD_IP, "host_mac": eth.BROADCAST,
          "host_ip": 0xC0A80101, "host_port": 5002}


def host(mac, ip, port):
    return {"mac": mac, "ip": ip, "port": port, "board_mac": BOARD_MAC, "board_ip": BOARD_IP}


HOST_A = host(0x020000000A0A, 0xC0A80164, 40000)
HOST_B = host(0x020000000B0B, 0xC0A80165, 40001)
OTHERS = [host(0x0200000000C0 + i, 0xC0A80170 + i, 41000 + i) for i in range(3)]
HOST_E = host(0x0200000000EE, 0xC0A80180, 42000)

SOURCES = ["rtl/common/rsp_pkg.sv", "rtl/common/rst_sync.sv", "rtl/common/cdc_sync.sv",
           "rtl/common/cdc_handshake.sv", "rtl/common/cdc_frame_fifo.sv",
           "sim/prim/ODDRX1F.sv", "sim/prim/IDDRX1F.sv", "sim/prim/DELAYG.sv",
           "rtl/eth/eth_pkg.sv", "rtl/eth/eth_rgmii_io.sv", "rtl/eth/eth_rx.sv", "rtl/eth/eth_tx.sv",
           "rtl/eth/eth_link.sv", "rtl/eth/eth_alarm.sv", "rtl/eth/eth_mdio.sv",
           "rtl/eth/eth_regs.sv", "rtl/eth/eth_top.sv",
           "sim/tb/rgmii_phy_model.sv", "tests/eth/tb_eth.sv"]

# the unit behind the real register bus and system block
SYSTEM_SOURCES = (SOURCES[:1] + ["rtl/ctrl/ctrl_pkg.sv"] + SOURCES[1:-1] +
                  ["rtl/ctrl/regbus.sv", "rtl/ctrl/sys_regs.sv", "tests/eth/tb_eth_system.sv"])


def hexstr(frame):
    return "".join(f"{int(b):02x}" for b in frame)


class Scenario:
    """Script for the testbench and the expectation of every step."""

    def __init__(self):
        self.lines = []
        self.checks = []
        self.link = eth.link_new(7)
        self.proc = {}
        self.mode = 0
        self.counters = {}

    def step(self, name, check):
        self.lines.append(f"step {name}")
        self.checks.append((name, check))

    def send(self, frame, bad=False):
        self.lines.append(f"{'sendbad' if bad else 'send'} {hexstr(frame)}")

    def wait(self, ns):
        self.lines.append(f"wait {ns}")

    def target(self, write, address, data):
        if address >= 0x1000:
            if self.mode == 1:
                return eth.RB_DOMAIN_DOWN, 0
            if self.mode == 2:
                return None
            if write:
                self.proc[address] = data
                return eth.RB_OK, 0
            return eth.RB_OK, self.proc.get(address, 0)
        if address >= 0x0100 and address < 0x0200:
            return eth.RB_OK, self.counters.get(address, 0)
        return eth.RB_OK, 0

    def request(self, who, **request):
        """Frame that host who sends and the reply the model expects."""
        request.setdefault("write", False)
        request.setdefault("data", 0)
        request.setdefault("session", 0)
        request.setdefault("seq", 0)
        request.setdefault("address", 0)
        if request["kind"] == eth.LINK_OPEN:
            frame = eth.open_request(who, request["data"])
        else:
            frame = eth.access_request(who, request["session"], request["seq"], request["address"],
                                       request["write"], request["data"])
        reply, used = eth.link_request(self.link, who, request, self.target)
        return frame, reply, used


# log reading

def read_log(path):
    """Events grouped by the step marker that follows them."""
    steps = {}
    pending = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "step":
            if not steps:
                steps["start"] = list(pending)
            steps[fields[1]] = pending
            pending = []
        elif fields[0] == "end":
            break
        else:
            pending.append(fields)
    return steps


def frames_of(events):
    return [(f[1] == "ok", np.frombuffer(bytes.fromhex(f[2].replace("-", "")), dtype=np.uint8)) for f in events if f[0] == "frame"]


def accesses_of(events, proc_only=True):
    found = [(f[1], int(f[2], 16), int(f[3], 16)) for f in events if f[0] == "access"]
    return [a for a in found if a[1] >= 0x1000] if proc_only else found


def same(frame, expected):
    return len(frame) == len(expected) and bool(np.all(frame == expected))


def expect_frames(*expected, accesses=None):
    """Check: exactly these frames, all with good FCS, and these bus accesses."""
    def check(events):
        frames = frames_of(events)
        if len(frames) != len(expected):
            return f"{len(frames)} frames, expected {len(expected)}"
        for index, ((good, frame), want) in enumerate(zip(frames, expected)):
            if not good:
                return f"frame {index} has a bad FCS or preamble"
            if not same(frame, want):
                return f"frame {index} differs: got {hexstr(frame)} expected {hexstr(want)}"
        if accesses is not None and accesses_of(events) != accesses:
            return f"accesses {accesses_of(events)} expected {accesses}"
        return None
    return check


def radials_differ(events, want):
    radials = [f[1] for f in events if f[0] == "radial"]
    return None if radials == want else f"radial_sent {radials}"


def is_alarm(frame):
    return len(frame) >= 46 and frame[36] == 0x13 and frame[37] == 0x8A and frame[42] == 0x01


def build():
    s = Scenario()
    a, b = HOST_A, HOST_B
    W = 30000

    # PHY setup after reset
    s.wait(220000)
    s.step("mdio_setup", lambda events: None)

    # ARP
    s.send(eth.arp_request(a, BOARD_IP))
    s.wait(W)
    s.step("arp", expect_frames(eth.arp_reply(a)))
    s.send(eth.arp_request(a, 0xC0A80163))
    s.wait(W)
    s.step("arp_other_address", expect_frames())

    # session open and plain accesses
    frame, reply, _ = s.request(a, kind=eth.LINK_OPEN, data=0x1111)
    s.send(frame)
    s.wait(W)
    s.step("open_a", expect_frames(reply))
    session_a = eth.parse_reply(reply)["session"]

    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=1, address=0x1004,
                                write=True, data=0xCAFEF00D)
    s.send(frame)
    s.wait(W)
    s.step("write_a1", expect_frames(reply, accesses=[("W", 0x1004, 0xCAFEF00D)]))

    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=2, address=0x1004)
    s.send(frame)
    s.wait(W)
    s.step("read_a2", expect_frames(reply, accesses=[("R", 0x1004, 0)]))

    # a lost reply: the repeat gets the stored reply and nothing runs again
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=3, address=0x1008,
                                write=True, data=1)
    s.send(frame)
    s.wait(W)
    s.step("write_a3_reply_lost", expect_frames(reply, accesses=[("W", 0x1008, 1)]))
    again, reply_again, used = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=3,
                                         address=0x1008, write=True, data=1)
    assert not used
    s.send(again)
    s.wait(W)
    s.step("repeat_a3", expect_frames(reply_again, accesses=[]))

    # murphi: a repeat that arrives while its original runs is dropped
    s.lines.append("target 0 400")
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=4, address=0x100C,
                                write=True, data=0x44)
    s.send(frame)
    s.send(frame)
    s.wait(W)
    s.step("duplicate_while_running", expect_frames(reply, accesses=[("W", 0x100C, 0x44)]))
    s.lines.append("target 0 4")

    frame, reply, used = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=9, address=0x1004)
    assert not used
    s.send(frame)
    s.wait(W)
    s.step("out_of_window", expect_frames(reply, accesses=[]))

    # a second client
    frame, reply, _ = s.request(b, kind=eth.LINK_OPEN, data=0x2222)
    s.send(frame)
    s.wait(W)
    s.step("open_b", expect_frames(reply))
    session_b = eth.parse_reply(reply)["session"]

    frame, reply, _ = s.request(b, kind=eth.LINK_ACCESS, session=session_b, seq=1, address=0x1010,
                                write=True, data=0xB1)
    s.send(frame)
    s.wait(W)
    s.step("write_b1", expect_frames(reply, accesses=[("W", 0x1010, 0xB1)]))

    frame, reply, _ = s.request(b, kind=eth.LINK_ACCESS, session=session_a, seq=2, address=0x1010)
    s.send(frame)
    s.wait(W)
    s.step("b_with_session_of_a", expect_frames(reply, accesses=[]))

    frame_a, reply_a, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=5, address=0x1014,
                                    write=True, data=0xA5)
    frame_b, reply_b, _ = s.request(b, kind=eth.LINK_ACCESS, session=session_b, seq=2, address=0x1018,
                                    write=True, data=0xB2)
    s.send(frame_a)
    s.send(frame_b)
    s.wait(W)
    s.step("two_clients_back_to_back",
           expect_frames(reply_a, reply_b, accesses=[("W", 0x1014, 0xA5), ("W", 0x1018, 0xB2)]))

    # murphi: an open with the nonce of the live session returns that session
    frame, reply, _ = s.request(a, kind=eth.LINK_OPEN, data=0x1111)
    s.send(frame)
    s.wait(W)
    s.step("open_repeated_nonce", expect_frames(reply))

    # host restart: new nonce, new session, sequence 1
    frame, reply, _ = s.request(a, kind=eth.LINK_OPEN, data=0x1112)
    s.send(frame)
    s.wait(W)
    s.step("host_restart_open", expect_frames(reply))
    old_session_a = session_a
    session_a = eth.parse_reply(reply)["session"]

    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=1, address=0x101C,
                                write=True, data=1)
    s.send(frame)
    s.wait(W)
    s.step("host_restart_sequence_1", expect_frames(reply, accesses=[("W", 0x101C, 1)]))

    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=old_session_a, seq=6, address=0x1004)
    s.send(frame)
    s.wait(W)
    s.step("old_session_refused", expect_frames(reply, accesses=[]))

    # domain down: a write and two repeats, none of them reaches the target
    s.lines.append("target 1 4")
    s.mode = 1
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=2, address=0x1020,
                                write=True, data=0xDD)
    s.send(frame)
    s.wait(W)
    s.step("domain_down", expect_frames(reply, accesses=[]))
    for repeat in (1, 2):
        again, reply_again, used = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=2,
                                             address=0x1020, write=True, data=0xDD)
        assert not used
        s.send(again)
        s.wait(W)
        s.step(f"domain_down_repeat_{repeat}", expect_frames(reply_again, accesses=[]))

    # a target that never answers
    s.lines.append("target 2 4")
    s.mode = 2
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=3, address=0x1024,
                                write=True, data=0xEE)
    s.send(frame)
    s.wait(70000)
    s.step("target_never_answers", expect_frames(reply, accesses=[]))
    s.lines.append("target 0 4")
    s.mode = 0

    # bad FCS, then the same request intact
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=4, address=0x1004)
    s.send(frame, bad=True)
    s.wait(W)
    s.step("bad_fcs_ignored", expect_frames())
    s.send(frame)
    s.wait(W)
    s.step("good_after_bad", expect_frames(reply, accesses=[("R", 0x1004, 0)]))

    # PAUSE 0xFFFF is counted and ignored: the alarm still leaves at once
    s.send(eth.pause_frame(a["mac"], 0xFFFF))
    s.lines.append("alarm 5 100 1 201")
    s.wait(20000)
    alarm = eth.data_frame(CONFIG, eth.alarm_words(0, [(5, 100, 1, 201)], 0, 0))
    s.step("pause_then_alarm", expect_frames(alarm))
    s.lines.append("ack")
    s.wait(5000)

    s.counters = {0x0144: 1, 0x0148: 1}
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=5, address=0x0148)
    s.send(frame)
    s.wait(W)
    s.step("pause_counted", expect_frames(reply))
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=6, address=0x0144)
    s.send(frame)
    s.wait(W)
    s.step("bad_fcs_counted", expect_frames(reply))

    # moments frame and radial_sent
    payload = [(42 << 16) | 0x0010 | 1, 0x01020304, 0x05060708, 0x090A0B0C, 0x0D0E0F10]
    words = [(eth.KIND_MOMENTS << 28) | 4 * len(payload)] + payload
    s.lines.append(f"mom {len(words)} " + " ".join(f"{w:08x}" for w in words))
    s.wait(W)
    expected = eth.data_frame(CONFIG, words)

    def moments_check(events, expected=expected):
        problem = expect_frames(expected)(events)
        if problem:
            return problem
        radial = [f for f in events if f[0] == "radial"]
        frame_time = int([f for f in events if f[0] == "frame"][0][3])
        if len(radial) != 1 or radial[0][1] != "42" or int(radial[0][2]) < frame_time:
            return f"radial_sent {radial} not once for 42 after the frame"
        return None
    s.step("moments_radial_sent", moments_check)

    # priority at frame boundaries
    for index in range(3):
        ts = [(eth.KIND_TIMESERIES << 28) | 1000] + [0x54530000 + index * 256 + i for i in range(250)]
        s.lines.append(f"ts {len(ts)} " + " ".join(f"{w:08x}" for w in ts))
    middle = [(eth.KIND_MOMENTS << 28) | 8, (43 << 16) | 0x0010, 0x11223344]
    s.lines.append(f"mom {len(middle)} " + " ".join(f"{w:08x}" for w in middle))
    s.lines.append("alarm 6 200 2 0")
    s.wait(60000)

    def priority_check(events):
        frames = frames_of(events)
        kinds = []
        for good, frame in frames:
            if not good:
                return "bad frame"
            if is_alarm(frame):
                kinds.append("alarm")
            elif len(frame) > 1000:
                kinds.append("ts")
            else:
                kinds.append("mom")
        # the alarm may repeat while unacknowledged, so only its first copy counts
        first = [kind for index, kind in enumerate(kinds) if kind != "alarm" or "alarm" not in kinds[:index]]
        if first != ["ts", "alarm", "mom", "ts", "ts"]:
            return f"order {kinds}"
        return None
    s.step("priority", priority_check)
    s.lines.append("ack")
    s.wait(5000)

    # alarm repeats while a status bit is unacknowledged
    s.lines.append("status 00000001")
    s.wait(350000)

    def repeat_check(events):
        alarms = [frame for good, frame in frames_of(events) if good and is_alarm(frame)]
        if len(alarms) < 3:
            return f"{len(alarms)} alarm frames in 350 us"
        statuses = {int.from_bytes(bytes(frame[46:50]), "big") for frame in alarms}
        if statuses != {1}:
            return f"status words {statuses}"
        return None
    s.step("alarm_repeats", repeat_check)
    s.lines.append("ack")
    s.wait(50000)
    s.step("ack_settles", lambda events: None)
    s.wait(300000)
    s.step("after_ack", expect_frames())

    # A refused descriptor drains its frame. The pick registered in the last
    # drain cycle still shows the drained word, so the transmitter must not
    # start from it: one frame counted failed, then the next one whole.
    refused = [(eth.KIND_MOMENTS << 28) | 0, (45 << 16) | 0x0010 | 1, 0x0BAD0001, 0x0BAD0002]
    good = [(eth.KIND_MOMENTS << 28) | 8, (46 << 16) | 0x0010 | 1, 0x600D0001]
    s.lines.append("tx_counters")
    s.lines.append(f"mom {len(refused)} " + " ".join(f"{w:08x}" for w in refused))
    s.lines.append(f"mom {len(good)} " + " ".join(f"{w:08x}" for w in good))
    s.wait(W)
    s.lines.append("tx_counters")
    expected_good = eth.data_frame(CONFIG, good)

    def drain_check(events, expected=expected_good):
        problem = expect_frames(expected)(events)
        if problem:
            return problem
        counts = [(int(f[1]), int(f[2])) for f in events if f[0] == "tx_counters"]
        if len(counts) != 2:
            return f"{len(counts)} counter readings"
        sent, failed = counts[1][0] - counts[0][0], counts[1][1] - counts[0][1]
        if (sent, failed) != (1, 1):
            return f"{sent} frames counted sent and {failed} failed, expected 1 and 1"
        return radials_differ(events, ["46"])
    s.step("refused_then_drained", drain_check)

    # transmit reset inside a frame
    ts = [(eth.KIND_TIMESERIES << 28) | 1000] + [0x77000000 + i for i in range(250)]
    s.lines.append(f"ts {len(ts)} " + " ".join(f"{w:08x}" for w in ts))
    s.wait(5000)
    s.lines.append("tx_reset 80")
    s.wait(W)

    def cut_check(events):
        frames = frames_of(events)
        if any(good for good, frame in frames):
            return "a good frame survived the transmit reset"
        return None
    s.step("tx_reset_mid_frame", cut_check)
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=7, address=0x1004)
    s.send(frame)
    s.wait(W)
    s.step("link_after_tx_reset", expect_frames(reply, accesses=[("R", 0x1004, 0)]))

    # proc_rst inside a time-series frame, then a moments frame at once
    ts = [(eth.KIND_TIMESERIES << 28) | 1000] + [0x66000000 + i for i in range(250)]
    s.lines.append(f"ts {len(ts)} " + " ".join(f"{w:08x}" for w in ts))
    s.wait(3000)
    s.lines.append("proc_reset 100")
    after = [(eth.KIND_MOMENTS << 28) | 8, (44 << 16) | 0x0010 | 1, 0x55667788]
    s.lines.append(f"mom {len(after)} " + " ".join(f"{w:08x}" for w in after))
    s.wait(W)
    expected_after = eth.data_frame(CONFIG, after)

    def proc_reset_check(events, expected=expected_after):
        frames = frames_of(events)
        good = [frame for ok, frame in frames if ok]
        if len(good) != 1 or not same(good[0], expected):
            return f"{len(good)} good frames, expected only the moments frame after the reset"
        return radials_differ(events, ["44"])
    s.step("proc_reset_mid_frame", proc_reset_check)

    # reboot: the reply leaves before reply_sent, then the board restarts
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=8, address=0x001C,
                                write=True, data=0x52454254)
    s.send(frame)
    s.wait(W)

    def reboot_check(events, reply=reply):
        problem = expect_frames(reply)(events)
        if problem:
            return problem
        sent = [int(f[1]) for f in events if f[0] == "reply_sent"]
        frame_time = int([f for f in events if f[0] == "frame"][0][3])
        if len(sent) != 1 or sent[0] < frame_time:
            return f"reply_sent {sent} against frame end {frame_time}"
        return None
    s.step("reboot_reply", reboot_check)
    s.lines.append("boot 8")
    s.lines.append("status 00000000")
    s.lines.append("tx_reset 200")
    s.lines.append("ctrl_reset 200")
    s.wait(230000)
    s.step("board_restarted", lambda events: None)
    s.link = eth.link_new(8)

    # murphi: a request of the old boot must not meet a reused session number
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=8, address=0x001C,
                                write=True, data=0x52454254)
    s.send(frame)
    s.wait(W)
    s.step("old_boot_request_refused", expect_frames(reply, accesses=[]))

    frame, reply, _ = s.request(a, kind=eth.LINK_OPEN, data=0x1113)
    s.send(frame)
    s.wait(W)
    s.step("open_after_reboot", expect_frames(reply))
    session_a = eth.parse_reply(reply)["session"]

    stale, stale_reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=0x0701, seq=1, address=0x1004,
                                      write=True, data=0xBAD)
    s.send(stale)
    s.wait(W)
    s.step("stale_session_after_reboot", expect_frames(stale_reply, accesses=[]))

    # five clients on four sessions: the oldest slot goes
    for index, other in enumerate(OTHERS + [HOST_E]):
        frame, reply, _ = s.request(other, kind=eth.LINK_OPEN, data=0x3000 + index)
        s.send(frame)
        s.wait(W)
        s.step(f"open_client_{index}", expect_frames(reply))
    frame, reply, _ = s.request(a, kind=eth.LINK_ACCESS, session=session_a, seq=1, address=0x1004)
    s.send(frame)
    s.wait(W)
    s.step("evicted_session", expect_frames(reply, accesses=[]))

    s.lines.append("end")

    def mdio_check(steps):
        writes = [(int(f[1]), int(f[2], 16)) for f in steps.get("start", []) if f[0] == "mdio"]
        want = [(9, 0x0200), (4, 0x0001), (31, 0x0D08), (17, 0x0109), (21, 0x0019), (31, 0x0000),
                (0, 0x1340)]
        return None if writes == want else f"MDIO writes {writes}"
    return s, mdio_check


# the unit behind the real register bus and system block

SYSTEM_STATUS = 0x000C
SYSTEM_SCRATCH = 0x0024
# The fix text puts ALARM_ACK at 0x0024, which is release 1.0's SCRATCH, so
# the register goes to the next free offset and SCRATCH is checked as before.
SYSTEM_ALARM_ACK = 0x0028
LINK_TIMEOUTS = 0x0164


def udp_source(frame):
    return (int(frame[34]) << 8) | int(frame[35]) if len(frame) >= 36 else -1


def replies_of(events):
    """Register link replies in a step: (fields, ns from the last send)."""
    sent = [int(f[1]) for f in events if f[0] == "sent"]
    found = []
    for f in events:
        if f[0] != "frame" or f[1] != "ok":
            continue
        frame = np.frombuffer(bytes.fromhex(f[2].replace("-", "")), dtype=np.uint8)
        if udp_source(frame) == eth.LINK_PORT:
            found.append((eth.parse_reply(frame), (int(f[3]) - (sent[-1] if sent else 0)) // 1000))
    return found


def alarm_frames_of(events):
    """Alarm frames in a step: (sequence number, listed radials)."""
    found = []
    for good, frame in frames_of(events):
        if good and udp_source(frame) == eth.DATA_PORT and len(frame) >= 54 and frame[42] == 0x01:
            count = int(frame[43])
            radials = [(int(frame[54 + 8 * k]) << 8) | int(frame[55 + 8 * k]) for k in range(count)]
            found.append(((int(frame[44]) << 8) | int(frame[45]), radials))
    return found


def expect_reply(seq, status, data=None, delay=None):
    """Check: one access reply with this sequence, status and data, no alarm frame."""
    def check(events):
        replies = replies_of(events)
        if len(replies) != 1 or replies[0][0] is None:
            return f"{len(replies)} replies"
        reply, took = replies[0]
        if reply["kind"] != eth.LINK_ACCESS_REPLY or reply["seq"] != seq:
            return f"reply kind {reply['kind']:#x} sequence {reply['seq']}, expected sequence {seq}"
        if reply["status"] != status or (data is not None and reply["data"] != data):
            return f"status {reply['status']} data {reply['data']:#x}, expected {status} and {data}"
        if delay is not None and not delay[0] <= took < delay[1]:
            return f"reply {took} ns after the request, expected {delay[0]} to {delay[1]}"
        if alarm_frames_of(events):
            return f"alarm frames {alarm_frames_of(events)}"
        return None
    return check


def expect_alarms_list(radials):
    """Check: one alarm frame or more, each listing exactly these radials,
    and no reply."""
    def check(events):
        found = alarm_frames_of(events)
        if not found or any(listed != radials for number, listed in found):
            return f"alarm frames {found}, expected each to list {radials}"
        if replies_of(events):
            return f"{len(replies_of(events))} replies"
        return None
    return check


def expect_no_frame(events):
    frames = frames_of(events)
    return None if not frames else f"{len(frames)} frames"


def build_system():
    s = Scenario()
    a = HOST_A
    W = 30000
    session = (7 << 8) | 1
    seq = 0

    def access(address, write=False, data=0):
        nonlocal seq
        seq += 1
        s.send(eth.access_request(a, session, seq, address, write, data))
        return seq

    def alarm(radial):
        s.lines.append(f"alarm {radial} {radial + 900} 1 0")
        s.wait(20000)

    def acknowledge(which, offset):
        nonlocal seq
        seq += 1
        frame = eth.access_request(a, session, seq, SYSTEM_ALARM_ACK, True, 0)
        s.lines.append(f"send_number {hexstr(frame)} {which} {offset}")
        return seq

    s.wait(50000)
    s.send(eth.open_request(a, 0x1111))
    s.wait(W)

    def open_check(events):
        replies = replies_of(events)
        if len(replies) != 1 or replies[0][0]["kind"] != eth.LINK_OPEN_REPLY or replies[0][0]["session"] != session:
            return f"open replies {[r[0] for r in replies]}"
        return None
    s.step("open", open_check)

    # LINK_TIMEOUTS counts accesses ended by the bus timeout, not a domain
    # that answers down at once
    number = access(LINK_TIMEOUTS)
    s.wait(W)
    s.step("timeouts_start_at_zero", expect_reply(number, eth.RB_OK, 0))
    number = access(0x0400)
    s.wait(1_300_000)
    s.step("silent_encoder_times_out", expect_reply(number, eth.RB_DOMAIN_DOWN, delay=(1_000_000, 1_100_000)))
    number = access(LINK_TIMEOUTS)
    s.wait(W)
    s.step("timeout_counted", expect_reply(number, eth.RB_OK, 1))
    number = access(0x0404)
    s.wait(W)
    s.step("stale_encoder_down_at_once", expect_reply(number, eth.RB_DOMAIN_DOWN, delay=(0, 20_000)))
    number = access(0x1004)
    s.wait(W)
    s.step("proc_down_at_once", expect_reply(number, eth.RB_DOMAIN_DOWN, delay=(0, 20_000)))
    number = access(LINK_TIMEOUTS)
    s.wait(W)
    s.step("down_at_once_not_counted", expect_reply(number, eth.RB_OK, 1))
    s.lines.append("encoder_answer")
    number = access(0x0408, write=True, data=0x5A)
    s.wait(1_300_000)
    s.step("encoder_times_out_again", expect_reply(number, eth.RB_DOMAIN_DOWN, delay=(1_000_000, 1_100_000)))
    number = access(LINK_TIMEOUTS)
    s.wait(W)
    s.step("second_timeout_counted", expect_reply(number, eth.RB_OK, 2))

    # ALARM_ACK by frame number. The host takes the numbers from the frames
    # it received, and the alarm repeats of every 65,535 cycles keep going.
    alarm(101)
    s.step("alarm_101", expect_alarms_list([101]))
    s.lines.append("mark")
    alarm(102)
    s.step("alarm_102", expect_alarms_list([101, 102]))
    number = acknowledge("marked", 0)
    s.wait(W)
    s.step("ack_frame_of_101", expect_reply(number, eth.RB_OK))
    alarm(103)
    s.step("after_ack_frame_of_101", expect_alarms_list([102, 103]))
    number = acknowledge("last", 1000)
    s.wait(W)
    s.step("ack_unsent_number", expect_reply(number, eth.RB_OK))
    alarm(104)
    s.step("after_ack_unsent_number", expect_alarms_list([102, 103, 104]))
    number = access(SYSTEM_SCRATCH, write=True, data=3)
    s.wait(W)
    s.step("scratch_write", expect_reply(number, eth.RB_OK))
    number = access(SYSTEM_SCRATCH)
    s.wait(W)
    s.step("scratch_reads_back", expect_reply(number, eth.RB_OK, 3))
    alarm(105)
    s.step("scratch_removes_nothing", expect_alarms_list([102, 103, 104, 105]))
    number = acknowledge("last", 0)
    s.wait(W)
    s.step("ack_last_frame", expect_reply(number, eth.RB_OK))
    s.wait(1_500_000)
    s.step("nothing_left_to_repeat", expect_no_frame)
    alarm(106)
    s.step("alarm_106", expect_alarms_list([106]))

    # STATUS removes the entries of frames that have left the MAC
    number = access(SYSTEM_STATUS, write=True, data=0xFFFFFFFF)
    s.wait(W)
    s.step("status_ack_after_frame_left", expect_reply(number, eth.RB_OK))
    s.wait(1_500_000)
    s.step("status_ack_removed_106", expect_no_frame)

    # A frame built while eth_tx_clk is stopped is lost by the eth_tx reset
    # that follows, and a STATUS write in between must keep its entries.
    s.lines.append("tx_clock 0")
    alarm(201)
    s.step("alarm_201_held", expect_no_frame)
    access(SYSTEM_STATUS, write=True, data=0xFFFFFFFF)
    s.wait(60000)
    s.step("status_ack_before_frame_left", expect_no_frame)
    s.lines += ["tx_reset_hold 1", "wait 100", "tx_clock 1", "wait 2000", "tx_reset_hold 0"]
    s.wait(1_100_000)
    alarm(202)

    def lost_entries_check(events):
        found = alarm_frames_of(events)
        if not found or any(201 not in listed for number, listed in found) or found[-1][1] != [201, 202]:
            return f"alarm frames {found}, expected each to list 201 and the last [201, 202]"
        return None
    s.step("lost_frame_entries_kept", lost_entries_check)
    number = access(LINK_TIMEOUTS)
    s.wait(W)
    s.step("link_after_tx_reset", expect_reply(number, eth.RB_OK, 2))

    s.lines.append("end")
    return s


def simulate(top, sources, scenario, log_checks=()):
    """Build and run one testbench on its script. log_checks take the whole
    log, the scenario's checks their own step. Returns (passed, failed)."""
    build = BUILD / top
    build.mkdir(parents=True, exist_ok=True)
    script = build / "script.txt"
    script.write_text("\n".join(scenario.lines) + "\n")

    binary = build / "obj" / top
    command = ["verilator", "--binary", "--timing", "-O2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-INITIALDLY", "-Wno-ZERODLY",
               "--top-module", top, "--Mdir", str(build / "obj"), "-o", top]
    command += [str(ROOT / source) for source in sources]
    build_run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if build_run.returncode != 0:
        print(build_run.stdout[-3000:], build_run.stderr[-3000:])
        print(f"FAIL {top}: testbench did not build")
        return 0, 1

    log = build / "tb.log"
    log.unlink(missing_ok=True)
    run = subprocess.run([str(binary), f"+script={script}", f"+log={log}"], cwd=ROOT,
                         capture_output=True, text=True, timeout=1200)
    if run.returncode != 0 or not log.exists():
        print(run.stdout[-3000:], run.stderr[-3000:])
        print(f"FAIL {top}: testbench did not run to its end")
        return 0, 1

    steps = read_log(log)
    results = [(name, check(steps)) for name, check in log_checks]
    results += [(name, check(steps[name]) if name in steps else "step missing from the log")
                for name, check in scenario.checks]
    passed = failed = 0
    for name, problem in results:
        if problem:
            print(f"FAIL {top} {name}: {problem}")
            failed += 1
        else:
            passed += 1
    if "end" not in log.read_text():
        print(f"FAIL {top}: testbench did not reach the end of the script")
        failed += 1
    return passed, failed


def main():
    scenario, mdio_check = build()
    passed, failed = simulate("tb_eth", SOURCES, scenario, [("mdio_setup", mdio_check)])
    print(f"tb_eth: {passed} passed, {failed} failed")
    system_passed, system_failed = simulate("tb_eth_system", SYSTEM_SOURCES, build_system())
    print(f"tb_eth_system: {system_passed} passed, {system_failed} failed")
    passed += system_passed
    failed += system_failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
