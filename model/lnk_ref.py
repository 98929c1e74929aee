#!/usr/bin/env python3
import argparse
import collections
import random
import sys
import zlib
from dataclasses import dataclass, field

# LINK SIZES
SEQ_MOD = 4096
SEQ_HALF = 2048
BITMAP_BITS = 256
SESSION_MOD = 8
TIME_MOD = 1 << 16
TIME_HALF = 1 << 15
WINDOW_MEMORY = 2048
RX_BUFFER_FLITS = 512
MIN_LENGTH = 2
MAX_LENGTH = 9
FAIRNESS_LIMIT = 8          # grants to other classes before a waiting new packet goes
QUEUE_FLITS = 1024          # injection queue of release 2.0
CHUNK_FLITS = 4
PICK_QUEUE = 4              # picks waiting for their head to issue
PICK_TO_ISSUE = 4           # cycles from a pick to the earliest issue of its head
PICK_TO_PICK = 5            # cycles from a pick to the next pick of the same destination
MASK_224 = (1 << 224) - 1

# FLIT KINDS AND CONTROL TYPES
KIND_IDLE, KIND_HEAD, KIND_BODY, KIND_CTL = range(4)
CTL_ACK, CTL_BUSY, CTL_SYNC_REQ, CTL_SYNC_OFFER, CTL_SYNC_ACCEPT = range(5)
CTL_NAMES = {CTL_ACK: "ACK", CTL_BUSY: "BUSY", CTL_SYNC_REQ: "SYNC_REQ",
             CTL_SYNC_OFFER: "SYNC_OFFER", CTL_SYNC_ACCEPT: "SYNC_ACCEPT"}


# FLIT FORMAT

def crc32_224(bits):
    return zlib.crc32((bits & MASK_224).to_bytes(28, "little"))


def crc32_224_bitwise(bits):
    crc = 0xFFFFFFFF
    for i in range(224):
        if (crc ^ (bits >> i)) & 1:
            crc = (crc >> 1) ^ 0xEDB88320
        else:
            crc >>= 1
    return crc ^ 0xFFFFFFFF


def get_field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def put_field(value, lsb, width, data):
    mask = ((1 << width) - 1) << lsb
    return (value & ~mask) | ((data << lsb) & mask)


def seal(bits):
    bits &= MASK_224
    return (crc32_224(bits) << 224) | bits


def head_flit(dst, src, seq, length, path, session, payload=0):
    bits = payload & ((1 << 190) - 1)
    bits = put_field(bits, 222, 2, KIND_HEAD)
    bits = put_field(bits, 216, 6, dst)
    bits = put_field(bits, 210, 6, src)
    bits = put_field(bits, 198, 12, seq)
    bits = put_field(bits, 194, 4, length)
    bits = put_field(bits, 193, 1, path)
    bits = put_field(bits, 190, 3, session)
    return seal(bits)


def body_flit(payload=0):
    bits = put_field(payload & ((1 << 222) - 1), 222, 2, KIND_BODY)
    return seal(bits)


def control_flit(dst, src, ctype, seq, path, session):
    bits = put_field(0, 222, 2, KIND_CTL)
    bits = put_field(bits, 216, 6, dst)
    bits = put_field(bits, 210, 6, src)
    bits = put_field(bits, 198, 12, seq)
    bits = put_field(bits, 193, 1, path)
    bits = put_field(bits, 190, 3, ctype)
    bits = put_field(bits, 187, 3, session)
    return seal(bits)


@dataclass
class Flit:
    crc_ok: bool
    kind: int
    dst: int = 0
    src: int = 0
    seq: int = 0
    length: int = 0
    path: int = 0
    session: int = 0
    ctype: int = 0


def decode(flit):
    bits = flit & MASK_224
    crc_ok = get_field(flit, 224, 32) == crc32_224(bits)
    kind = get_field(bits, 222, 2)
    decoded = Flit(crc_ok, kind)
    if kind in (KIND_HEAD, KIND_CTL):
        decoded.dst = get_field(bits, 216, 6)
        decoded.src = get_field(bits, 210, 6)
        decoded.seq = get_field(bits, 198, 12)
        decoded.path = get_field(bits, 193, 1)
    if kind == KIND_HEAD:
        decoded.length = get_field(bits, 194, 4)
        decoded.session = get_field(bits, 190, 3)
    if kind == KIND_CTL:
        decoded.ctype = get_field(bits, 190, 3)
        decoded.session = get_field(bits, 187, 3)
    return decoded


def seq_distance(a, b):
    return (a - b) % SEQ_MOD


def session_newer(a, b):
    return 1 <= (a - b) % SESSION_MOD <= 3


# REGISTER MAP

REG_ID = 0x000
REG_CTRL = 0x004
REG_CHIP_ID = 0x008
REG_TIMEOUT = 0x00C
REG_PRESCALE = 0x010
REG_RETRY_LIMIT = 0x014
REG_AM_INTERVAL = 0x018
REG_ACK_CFG = 0x01C
REG_PATH_INIT_LO = 0x020
REG_PATH_INIT_HI = 0x024
REG_PATH_CLEAR = 0x028
REG_RESYNC = 0x02C
REG_STATUS = 0x030
REG_QUEUE_CAP = 0x038
REG_QUEUE_LEVEL = 0x03C
REG_FAILED_LO = 0x040
REG_FAILED_HI = 0x044
ID_VALUE = 0x4C4E4B01

# address: (name, write mask, reset value)
CONFIG_REGISTERS = {
    REG_CTRL: ("CTRL", 0x00000071, 0),
    REG_CHIP_ID: ("CHIP_ID", 0x0000003F, 0),
    REG_TIMEOUT: ("TIMEOUT", 0x0000FFFF, 0x0400),
    REG_PRESCALE: ("PRESCALE", 0x0000FFFF, 0x000F),
    REG_RETRY_LIMIT: ("RETRY_LIMIT", 0x0000000F, 4),
    REG_AM_INTERVAL: ("AM_INTERVAL", 0x0000FFFF, 0x1000),
    REG_ACK_CFG: ("ACK_CFG", 0xFFFF000F, 0x0010_0004),
    REG_PATH_INIT_LO: ("PATH_INIT_LO", 0xFFFFFFFF, 0),
    REG_PATH_INIT_HI: ("PATH_INIT_HI", 0xFFFFFFFF, 0),
}

COUNTER_NAMES = [
    "TX_PACKETS", "TX_FLITS", "TX_RESENT_FLITS", "TX_TIMEOUTS", "TX_PATH_FAILS",
    "TX_DEST_FAILS", "TX_DISCARDED_FLITS", "TX_DROPPED_PACKETS", "RX_PACKETS",
    "RX_CRC_ERRORS", "RX_DUPLICATES", "RX_FAR_AHEAD", "RX_BUSY_DROPS",
    "RX_SESSION_DROPS", "ACKS_SENT", "CTL_RECEIVED",
]
COUNTER_BASE = 0x100
COUNTER_ADDRESS = {name: COUNTER_BASE + 4 * i for i, name in enumerate(COUNTER_NAMES)}
QUEUE_FREED_ADDRESS = 0x144


class Registers:
    def __init__(self, port):
        self.port = port
        self.reset()

    def reset(self):
        self.config = dict(CONFIG_REGISTERS)
        self.counter_address = dict(COUNTER_ADDRESS)
        if self.port.queue_flits:
            chunks = self.port.queue_flits // CHUNK_FLITS
            self.config[REG_QUEUE_CAP] = ("QUEUE_CAP", 0x000001FF, chunks // 4)
            self.counter_address["TX_QUEUE_FREED"] = QUEUE_FREED_ADDRESS
        self.values = {address: reset for address, (_, _, reset) in self.config.items()}
        self.counters = {name: 0 for name in self.counter_address}

    def field(self, address, lsb=0, width=32):
        return get_field(self.values[address], lsb, width)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # APB access: returns (read data, pslverr)
    def read(self, address):
        if self.port.in_reset:
            return 0, True
        if address == REG_ID:
            return ID_VALUE, False
        if address in self.config:
            return self.values[address], False
        if address == REG_QUEUE_LEVEL and self.port.queue_flits:
            return self.port.tx.used_chunks() | self.port.tx.high_water << 16, False
        if address in (REG_PATH_CLEAR, REG_RESYNC):
            return 0, False
        if address == REG_STATUS:
            status = self.port.lanes_locked & 0xF
            status |= (self.field(REG_CTRL, 0, 1)) << 8
            status |= int(self.port.clear_walk_busy) << 9
            return status, False
        if address in (REG_FAILED_LO, REG_FAILED_HI):
            flags = self.port.tx.failed_flags()
            return (flags >> (0 if address == REG_FAILED_LO else 32)) & 0xFFFFFFFF, False
        for name, counter_address in self.counter_address.items():
            if address == counter_address:
                return self.counters[name], False
        return 0, True

    def write(self, address, data):
        if self.port.in_reset:
            return True
        data &= 0xFFFFFFFF
        if address in self.config:
            _, mask, _ = self.config[address]
            old_enable = self.field(REG_CTRL, 0, 1)
            self.values[address] = data & mask
            if address == REG_CTRL and old_enable != data & 1:
                self.port.running = bool(data & 1)
            return False
        if address == REG_PATH_CLEAR:
            self.port.tx.path_clear(data & 0x3F)
            return False
        if address == REG_RESYNC:
            self.port.tx.resync(data & 0x3F)
            return False
        if address in (REG_ID, REG_STATUS, REG_FAILED_LO, REG_FAILED_HI):
            return False
        for name, counter_address in self.counter_address.items():
            if address == counter_address:
                self.counters[name] = data
                return False
        return True

    # configuration as the core sees it
    @property
    def enable(self):
        return bool(self.field(REG_CTRL, 0, 1))

    @property
    def session(self):
        return self.field(REG_CTRL, 4, 3)

    @property
    def chip_id(self):
        return self.field(REG_CHIP_ID, 0, 6)

    @property
    def timeout(self):
        return self.field(REG_TIMEOUT, 0, 16)

    @property
    def prescale(self):
        return self.field(REG_PRESCALE, 0, 16)

    @property
    def retry_limit(self):
        return self.field(REG_RETRY_LIMIT, 0, 4)

    @property
    def ack_count(self):
        return max(1, self.field(REG_ACK_CFG, 0, 4))

    @property
    def ack_age(self):
        return self.field(REG_ACK_CFG, 16, 16)

    @property
    def queue_cap(self):
        return self.field(REG_QUEUE_CAP, 0, 9)

    def path_init(self, dest):
        address = REG_PATH_INIT_LO if dest < 32 else REG_PATH_INIT_HI
        return self.field(address, dest % 32, 1)


# TRANSMIT SIDE

@dataclass
class Packet:
    seq: int
    flits: list              # fabric flits, the port's fields are filled when sent
    tag: object = None       # test bookkeeping, never on the link

    @property
    def length(self):
        return len(self.flits)


UNSYNCED, OFFERING, SYNCED = "unsynced", "offering", "synced"


@dataclass
class TxDest:
    next_seq: int = 0
    window: collections.deque = field(default_factory=collections.deque)
    sent: int = 0                 # packets of the window sent at least once
    resend: int = -1              # window index of the next packet to resend, -1 when idle
    resend_end: int = 0           # resend covers the window as it stood at the pick
    deadline: int = 0
    armed: bool = False
    retries: int = 0
    progress: bool = True
    path: int = 0
    path_failed: list = field(default_factory=lambda: [False, False])
    failed: bool = False
    sync: str = UNSYNCED
    offer_due: bool = False
    start: int = 0

    def flits(self):
        return sum(packet.length for packet in self.window)

    def head_seq(self):
        return self.window[0].seq if self.window else self.next_seq


class Transmit:
    def __init__(self, port):
        self.port = port
        self.regs = port.regs
        self.dests = [TxDest() for _ in range(port.dest_count)]
        self.new_queue = collections.deque()      # (dest, packet) in admission order
        self.output = collections.deque()          # flits of the packet on the PHY port
        self.round_robin = 0
        self.other_grants = 0
        self.time_now = 0
        self.prescale_count = 0
        for dest in range(port.dest_count):
            self.dests[dest].path = self.regs.path_init(dest)

    @property
    def window_flits(self):
        return WINDOW_MEMORY // self.port.dest_count

    def failed_flags(self):
        flags = 0
        for dest, state in enumerate(self.dests):
            if state.failed:
                flags |= 1 << dest
        return flags

    def arm(self, state):
        state.deadline = (self.time_now + self.regs.timeout) % TIME_MOD
        state.armed = True

    # INJECTION
    def inject(self, dest, flits, tag=None):
        if dest >= self.port.dest_count:
            self.regs.count("TX_DROPPED_PACKETS")
            return True
        state = self.dests[dest]
        if state.failed:
            self.regs.count("TX_DROPPED_PACKETS")
            return True
        if len(flits) > self.window_flits - state.flits():
            return False
        packet = Packet(state.next_seq, list(flits), tag)
        state.next_seq = (state.next_seq + 1) % SEQ_MOD
        state.window.append(packet)
        self.new_queue.append((dest, packet))
        if state.sync == UNSYNCED:
            state.sync = OFFERING
            state.offer_due = True
            state.path = self.regs.path_init(dest)
        return True

    def discard_window(self, state):
        flits = state.flits()
        if flits:
            self.regs.count("TX_DISCARDED_FLITS", flits)
        dropped = {id(packet) for packet in state.window}
        self.new_queue = collections.deque(
            entry for entry in self.new_queue if id(entry[1]) not in dropped)
        state.window.clear()
        state.sent = 0
        state.resend = -1

    # SOFTWARE COMMANDS
    def resync(self, dest):
        if dest >= self.port.dest_count:
            return
        state = self.dests[dest]
        self.discard_window(state)
        state.sync = OFFERING
        state.offer_due = True
        state.retries = 0

    def path_clear(self, dest):
        if dest < self.port.dest_count:
            self.dests[dest].path_failed = [False, False]

    # CONTROL FLITS FROM THE FAR END
    def control(self, flit):
        state = self.dests[flit.src] if flit.src < self.port.dest_count else None
        if state is None or flit.session != self.regs.session:
            return
        if flit.ctype in (CTL_ACK, CTL_BUSY):
            self.release(state, flit.seq)
            if flit.ctype == CTL_BUSY and (state.window or state.sync == OFFERING):
                self.arm(state)
                state.retries = 0
                state.progress = True
        elif flit.ctype == CTL_SYNC_REQ:
            if not state.failed and state.sync != OFFERING:
                state.sync = OFFERING
                state.offer_due = True
                self.start_resend(state)
        elif flit.ctype == CTL_SYNC_ACCEPT:
            distance = seq_distance(flit.seq, state.head_seq())
            if distance >= SEQ_HALF:
                # the receiver re-based on a stale offer after its own reset
                if not state.failed or state.sync == OFFERING:
                    state.sync = OFFERING
                    state.offer_due = True
            elif distance <= state.sent and state.sync == OFFERING and not state.offer_due:
                state.sync = SYNCED
                state.failed = False
                state.progress = True
                state.retries = 0
                if state.window:
                    self.arm(state)
                else:
                    state.armed = False

    def release(self, state, ack_seq):
        distance = seq_distance(ack_seq, state.head_seq())
        if distance == 0 or distance > state.sent:
            return
        for _ in range(distance):
            state.window.popleft()
        state.sent -= distance
        if state.resend >= 0:
            state.resend = max(0, state.resend - distance)
            state.resend_end = max(0, state.resend_end - distance)
        state.retries = 0
        state.progress = True
        if state.window or state.sync == OFFERING:
            self.arm(state)
        else:
            state.armed = False

    # TIMER
    def start_resend(self, state):
        if state.sent:
            state.resend = 0
            state.resend_end = state.sent

    def tick(self):
        if self.prescale_count >= self.regs.prescale:
            self.prescale_count = 0
            self.time_now = (self.time_now + 1) % TIME_MOD
        else:
            self.prescale_count += 1

    def expired(self, state):
        return state.armed and (self.time_now - state.deadline) % TIME_MOD < TIME_HALF

    def scan(self):
        count = self.port.dest_count
        for step in range(count):
            dest = (self.round_robin + step) % count
            state = self.dests[dest]
            if self.expired(state) and (state.sent or state.sync == OFFERING):
                self.round_robin = (dest + 1) % count
                self.timeout(state)
                return

    def timeout(self, state):
        self.regs.count("TX_TIMEOUTS")
        if state.retries >= self.regs.retry_limit:
            self.discard_window(state)
            state.failed = True
            state.sync = UNSYNCED
            state.offer_due = False
            state.armed = False
            state.retries = 0
            self.regs.count("TX_DEST_FAILS")
            return
        if not state.progress:
            self.regs.count("TX_PATH_FAILS")
            other = 1 - state.path
            if state.path_failed[other]:
                state.path_failed = [False, False]
            else:
                state.path_failed[state.path] = True
            state.path = other
        state.progress = False
        state.retries += 1
        if state.sync == OFFERING:
            state.offer_due = True
        self.start_resend(state)
        self.arm(state)

    # ARBITER, ONE PACKET AT A TIME
    def next_packet(self):
        chip = self.regs.chip_id
        session = self.regs.session
        new_waiting = self.new_waiting()
        if not (new_waiting and self.other_grants >= FAIRNESS_LIMIT):
            request = self.port.receive.next_control()
            if request is not None:
                dst, ctype, seq, path, request_session = request
                if ctype in (CTL_ACK, CTL_BUSY):
                    self.regs.count("ACKS_SENT")
                self.other_grants += 1
                return [control_flit(dst, chip, ctype, seq, path, request_session)]
            picked = self.pick_resend()
            if picked is not None:
                self.other_grants += 1
                return picked
        if new_waiting:
            self.other_grants = 0
            return self.take_new()
        return None

    def new_waiting(self):
        return bool(self.new_queue)

    def take_new(self):
        dest, packet = self.new_queue.popleft()
        return self.send_new(dest, packet)

    def send_new(self, dest, packet):
        state = self.dests[dest]
        state.sent += 1
        if not state.armed:
            self.arm(state)
        self.regs.count("TX_PACKETS")
        self.regs.count("TX_FLITS", packet.length)
        return self.frame(dest, packet, state)

    def step(self):
        pass

    def holding(self):
        return False

    def pick_resend(self):
        count = self.port.dest_count
        for dest in range(count):
            state = self.dests[dest]
            if state.offer_due:
                state.offer_due = False
                if not state.armed:
                    self.arm(state)
                state.start = state.head_seq()
                return [control_flit(dest, self.regs.chip_id, CTL_SYNC_OFFER, state.start,
                                     state.path, self.regs.session)]
        for dest in range(count):
            state = self.dests[dest]
            if state.resend >= 0:
                if state.resend >= min(state.resend_end, len(state.window)):
                    state.resend = -1
                    continue
                packet = state.window[state.resend]
                state.resend += 1
                if state.resend >= state.resend_end:
                    state.resend = -1
                self.regs.count("TX_RESENT_FLITS", packet.length)
                return self.frame(dest, packet, state)
        return None

    def frame(self, dest, packet, state):
        chip = self.regs.chip_id
        first = packet.flits[0] & ((1 << 190) - 1)
        flits = [head_flit(dest, chip, packet.seq, packet.length, state.path,
                           self.regs.session, first)]
        for body in packet.flits[1:]:
            flits.append(body_flit(body))
        return flits

    def phy_take(self):
        if not self.output:
            packet = self.next_packet()
            if packet:
                self.output.extend(packet)
        return self.output.popleft() if self.output else None


# INJECTION QUEUE OF RELEASE 2.0

@dataclass
class QueuedPacket:
    dest: int
    flits: list
    tag: object
    chunks: int
    drop: bool = False
    issue_at: int = 0
    offered: bool = False

    @property
    def length(self):
        return len(self.flits)


@dataclass
class DestQueue:
    packets: collections.deque = field(default_factory=collections.deque)
    chunks: int = 0               # held against QUEUE_CAP
    reserved: int = 0             # flits of picks not yet issued
    flush: bool = False
    masked_until: int = 0


class QueueTransmit(Transmit):
    def __init__(self, port):
        super().__init__(port)
        self.chunk_count = port.queue_flits // CHUNK_FLITS
        self.free_chunks = self.chunk_count
        self.high_water = 0
        self.queues = [DestQueue() for _ in range(port.dest_count)]
        self.picked = collections.deque()
        self.pick_round_robin = 0
        self.now = 0
        self.flags = {}               # registered fit flags: destination to its drop bit
        self.admitted = 0
        self.room_waits = 0           # heads that found no room at issue, never expected
        self.largest_window = 0

    def used_chunks(self):
        return self.chunk_count - self.free_chunks

    def room(self, dest):
        return self.window_flits - self.dests[dest].flits()

    def free(self, entry):
        self.free_chunks += entry.chunks
        self.queues[entry.dest].chunks -= entry.chunks

    # ADMISSION
    def inject(self, dest, flits, tag=None):
        if dest >= self.port.dest_count or not MIN_LENGTH <= len(flits) <= MAX_LENGTH:
            self.regs.count("TX_DROPPED_PACKETS")
            return True
        queue = self.queues[dest]
        if self.dests[dest].failed or queue.flush:
            self.regs.count("TX_DROPPED_PACKETS")
            return True
        chunks = -(-len(flits) // CHUNK_FLITS)
        cap = self.regs.queue_cap
        if cap and queue.chunks >= cap:
            return False
        if chunks > self.free_chunks:
            return False
        self.free_chunks -= chunks
        queue.chunks += chunks
        self.high_water = max(self.high_water, self.used_chunks())
        queue.packets.append(QueuedPacket(dest, list(flits), tag, chunks))
        self.admitted += 1
        return True

    # PICK, one a cycle, round robin over the fit flags formed in the cycle before
    def form_flags(self):
        self.flags = {}
        for dest, queue in enumerate(self.queues):
            if not queue.packets or self.now + 1 < queue.masked_until:
                continue
            drop = queue.flush or self.dests[dest].failed
            if drop or self.room(dest) >= queue.packets[0].length + queue.reserved:
                self.flags[dest] = drop

    def pick(self):
        if len(self.picked) >= PICK_QUEUE:
            return
        count = self.port.dest_count
        for step in range(count):
            dest = (self.pick_round_robin + step) % count
            if dest not in self.flags:
                continue
            self.pick_round_robin = (dest + 1) % count
            queue = self.queues[dest]
            entry = queue.packets.popleft()
            entry.drop = self.flags[dest]
            entry.issue_at = self.now + PICK_TO_ISSUE
            # A drop pick claims no slots, so it reserves nothing.
            if not entry.drop:
                queue.reserved += entry.length
            queue.masked_until = self.now + PICK_TO_PICK
            if queue.flush and not queue.packets:
                queue.flush = False
            self.picked.append(entry)
            return

    # ISSUE
    def drop_at_issue(self):
        while self.picked and self.picked[0].issue_at <= self.now:
            entry = self.picked[0]
            if not (entry.drop or self.dests[entry.dest].failed):
                return
            self.picked.popleft()
            if not entry.drop:
                self.queues[entry.dest].reserved -= entry.length
            self.free(entry)
            self.regs.count("TX_DROPPED_PACKETS")
            self.regs.count("TX_QUEUE_FREED")

    # The flags are formed before this cycle's issue, so a pick sees a claim one cycle late.
    def step(self):
        self.now += 1
        self.drop_at_issue()
        self.pick()
        self.form_flags()

    def new_waiting(self):
        return bool(self.picked) and self.picked[0].issue_at <= self.now

    def take_new(self):
        entry = self.picked[0]
        dest = entry.dest
        state = self.dests[dest]
        # The injection port offers ahead of the head while the destination is unsynced and empty.
        if state.sync != SYNCED and not state.window and not entry.offered:
            if state.sync == UNSYNCED:
                state.path = self.regs.path_init(dest)
            state.sync = OFFERING
            state.offer_due = False
            state.start = state.head_seq()
            entry.offered = True
            if not state.armed:
                self.arm(state)
            return [control_flit(dest, self.regs.chip_id, CTL_SYNC_OFFER, state.start, state.path,
                                 self.regs.session)]
        if entry.length > self.room(dest):
            self.room_waits += 1
            return None
        self.picked.popleft()
        self.queues[dest].reserved -= entry.length
        self.free(entry)
        packet = Packet(state.next_seq, entry.flits, entry.tag)
        state.next_seq = (state.next_seq + 1) % SEQ_MOD
        state.window.append(packet)
        self.largest_window = max(self.largest_window, state.flits())
        return self.send_new(dest, packet)

    # A failure drops what is still queued for the destination, through the picks.
    def timeout(self, state):
        failed = state.failed
        super().timeout(state)
        if state.failed and not failed:
            queue = self.queues[self.dests.index(state)]
            queue.flush = bool(queue.packets)

    def queued(self, dest):
        picked = [entry.tag for entry in self.picked if entry.dest == dest]
        return picked + [entry.tag for entry in self.queues[dest].packets]

    def holding(self):
        return bool(self.picked) or any(queue.packets for queue in self.queues)


# RECEIVE SIDE

@dataclass
class RxSource:
    valid: bool = False
    session: int = 0
    base: int = 0
    bitmap: int = 0
    last_path: int = 0
    pending: int = 0              # commits not yet acked
    first_commit: int = 0
    ack_now: bool = False
    busy_now: bool = False
    request: int = -1             # session for a SYNC_REQ, -1 none
    accept: int = -1              # session for a SYNC_ACCEPT, -1 none


class Receive:
    def __init__(self, port):
        self.port = port
        self.regs = port.regs
        self.sources = [RxSource() for _ in range(64)]
        self.buffer = collections.deque()       # (source, flits)
        self.buffer_flits = 0
        self.current = None                     # flits of the packet being received
        self.current_head = None
        self.round_robin = 0

    def take(self, flit_bits):
        flit = decode(flit_bits)
        if flit.kind == KIND_IDLE and flit.crc_ok:
            return
        if not flit.crc_ok:
            self.regs.count("RX_CRC_ERRORS")
            self.current = None
            return
        if flit.kind == KIND_HEAD:
            self.current = None
            if MIN_LENGTH <= flit.length <= MAX_LENGTH:
                self.current = [flit_bits]
                self.current_head = flit
        elif flit.kind == KIND_BODY:
            if self.current is None:
                return
            self.current.append(flit_bits)
        else:
            self.current = None
            if flit.dst == self.regs.chip_id:
                self.regs.count("CTL_RECEIVED")
                if flit.ctype == CTL_SYNC_OFFER:
                    self.offer(flit)
                elif flit.ctype <= CTL_SYNC_ACCEPT:
                    self.port.tx.control(flit)
            return
        if self.current is not None and len(self.current) == self.current_head.length:
            flits, head = self.current, self.current_head
            self.current = None
            if head.dst == self.regs.chip_id:
                self.packet(head, flits)

    def offer(self, flit):
        source = self.sources[flit.src]
        source.last_path = flit.path
        if not source.valid or session_newer(flit.session, source.session):
            source.valid = True
            source.session = flit.session
            source.base = flit.seq
            source.bitmap = 0
            source.pending = 0
        elif flit.session == source.session:
            # an offer from further on moves the base up and keeps the bits above it
            distance = seq_distance(flit.seq, source.base)
            if 0 < distance < SEQ_HALF:
                source.bitmap >>= min(distance, BITMAP_BITS)
                source.base = flit.seq
                self.advance(source)
        else:
            self.regs.count("RX_SESSION_DROPS")
            return
        source.accept = flit.session

    def advance(self, source):
        while source.bitmap & 1:
            source.bitmap >>= 1
            source.base = (source.base + 1) % SEQ_MOD

    def packet(self, head, flits):
        source = self.sources[head.src]
        source.last_path = head.path
        if not source.valid or head.session != source.session:
            self.regs.count("RX_SESSION_DROPS")
            source.request = head.session
            return
        offset = seq_distance(head.seq, source.base)
        if offset >= SEQ_HALF or (offset < BITMAP_BITS and source.bitmap >> offset & 1):
            self.regs.count("RX_DUPLICATES")
            source.ack_now = True
            return
        if offset >= BITMAP_BITS:
            self.regs.count("RX_FAR_AHEAD")
            return
        if self.buffer_flits + len(flits) > self.port.buffer_limit:
            self.regs.count("RX_BUSY_DROPS")
            source.busy_now = True
            return
        source.bitmap |= 1 << offset
        self.advance(source)
        self.buffer.append((head.src, flits))
        self.buffer_flits += len(flits)
        self.regs.count("RX_PACKETS")
        if source.pending == 0:
            source.first_commit = self.port.tx.time_now
        source.pending += 1

    def ack_due(self, source):
        if source.ack_now or source.busy_now:
            return True
        if source.pending == 0:
            return False
        age = (self.port.tx.time_now - source.first_commit) % TIME_MOD
        return source.pending >= self.regs.ack_count or age >= self.regs.ack_age

    # one control flit request for the arbiter: (dst, ctype, seq, path, session)
    def next_control(self):
        for step in range(64):
            number = (self.round_robin + step) % 64
            source = self.sources[number]
            request = None
            if source.accept >= 0:
                request = (number, CTL_SYNC_ACCEPT, source.base, source.last_path, source.accept)
                source.accept = -1
            elif source.request >= 0:
                request = (number, CTL_SYNC_REQ, 0, source.last_path, source.request)
                source.request = -1
            elif source.valid and self.ack_due(source):
                ctype = CTL_BUSY if source.busy_now else CTL_ACK
                request = (number, ctype, source.base, source.last_path, source.session)
                source.ack_now = source.busy_now = False
                source.pending = 0
            if request is not None:
                self.round_robin = (number + 1) % 64
                return request
        return None

    def deliver(self):
        if not self.buffer:
            return None
        source, flits = self.buffer.popleft()
        self.buffer_flits -= len(flits)
        return source, flits


# THE PORT

class Port:
    def __init__(self, dest_count=64, buffer_limit=RX_BUFFER_FLITS, queue_flits=0):
        self.dest_count = dest_count
        self.buffer_limit = buffer_limit
        self.queue_flits = queue_flits
        self.in_reset = False
        self.lanes_locked = 0xF
        self.clear_walk_busy = False
        self.regs = Registers(self)
        self.core_reset()

    def core_reset(self):
        self.regs.reset()
        self.tx = QueueTransmit(self) if self.queue_flits else Transmit(self)
        self.receive = Receive(self)
        self.running = False

    def configure(self, chip_id, session, timeout=64, prescale=0, retry_limit=4,
                  ack_count=4, ack_age=16, path_init=0):
        self.regs.write(REG_CHIP_ID, chip_id)
        self.regs.write(REG_TIMEOUT, timeout)
        self.regs.write(REG_PRESCALE, prescale)
        self.regs.write(REG_RETRY_LIMIT, retry_limit)
        self.regs.write(REG_ACK_CFG, (ack_age << 16) | ack_count)
        self.regs.write(REG_PATH_INIT_LO, path_init & 0xFFFFFFFF)
        self.regs.write(REG_PATH_INIT_HI, path_init >> 32)
        for state, dest in zip(self.tx.dests, range(self.dest_count)):
            state.path = self.regs.path_init(dest)
        self.regs.write(REG_CTRL, (session << 4) | 1)

    # fabric injection of one packet; False means fab_in_ready stays low
    def inject(self, dest, flits, tag=None):
        if not self.running:
            return False
        return self.tx.inject(dest, flits, tag)

    # one core cycle: time base, timer scan, and one flit each way
    def cycle(self, phy_ready=True):
        self.tx.tick()
        if not self.running:
            return None
        self.tx.scan()
        self.tx.step()
        return self.tx.phy_take() if phy_ready else None

    def phy_receive(self, flit):
        if self.running:
            self.receive.take(flit)

    def fab_deliver(self):
        return self.receive.deliver()


# SELF-TEST

RELEASE_2_0 = dict(dest_count=64, queue_flits=QUEUE_FLITS)

# Two paths in one direction. Faults apply to whole packets, as the switches forward them whole.
class Channel:
    def __init__(self, rng, loss=0.0, duplicate=0.0, reorder=0.0, corrupt=0.0,
                 delay=(6, 6), dead_paths=()):
        self.rng = rng
        self.loss = loss
        self.duplicate = duplicate
        self.reorder = reorder
        self.corrupt = corrupt
        self.delay = delay
        self.dead_paths = set(dead_paths)
        self.assembling = []
        self.in_flight = []
        self.order = 0

    def send(self, now, flit):
        self.assembling.append(flit)
        first = decode(self.assembling[0])
        if first.kind == KIND_HEAD and len(self.assembling) < first.length:
            return
        packet, self.assembling = self.assembling, []
        path = first.path
        if path in self.dead_paths or self.rng.random() < self.loss:
            return
        copies = 2 if self.rng.random() < self.duplicate else 1
        for _ in range(copies):
            flits = list(packet)
            if self.rng.random() < self.corrupt:
                index = self.rng.randrange(len(flits))
                flits[index] ^= 1 << self.rng.randrange(256)
            arrival = now + self.rng.randint(*self.delay)
            if self.rng.random() < self.reorder:
                arrival += self.rng.randint(5, 40)
            self.order += 1
            self.in_flight.append((arrival, self.order, flits))

    def arrivals(self, now):
        ready = sorted(item for item in self.in_flight if item[0] <= now)
        self.in_flight = [item for item in self.in_flight if item[0] > now]
        for _, _, flits in ready:
            yield from flits

    def empty(self):
        return not self.in_flight and not self.assembling


class Bench:
    def __init__(self, seed, chips=(1, 2), port_options=None, **channel_faults):
        self.rng = random.Random(seed)
        self.ports = {chip: Port(**(port_options or {})) for chip in chips}
        self.links = {}
        for chip in chips:
            for other in chips:
                if other != chip:
                    self.links[(chip, other)] = Channel(self.rng, **channel_faults)
        self.sessions = {chip: 1 for chip in chips}
        for chip, port in self.ports.items():
            port.configure(chip, self.sessions[chip])
        self.now = 0
        self.sent = {chip: [] for chip in chips}            # tags admitted, in order
        self.delivered = {chip: [] for chip in chips}       # (source, tag)
        self.pending = {chip: collections.deque() for chip in chips}
        self.next_tag = 0
        self.deliver_ready = {chip: True for chip in chips}

    def offer_packets(self, chip, dest, count, fixed_length=None):
        for _ in range(count):
            length = fixed_length or self.rng.randint(MIN_LENGTH, MAX_LENGTH)
            self.next_tag += 1
            tag = (chip, dest, self.next_tag)
            flits = [((self.next_tag << 8) | index) for index in range(length)]
            self.pending[chip].append((dest, flits, tag))

    def step(self):
        self.now += 1
        for chip, port in self.ports.items():
            if self.pending[chip]:
                dest, flits, tag = self.pending[chip][0]
                if port.inject(dest, flits, tag):
                    self.pending[chip].popleft()
                    if not port.tx.dests[dest].failed:
                        self.sent[chip].append(tag)
            flit = port.cycle()
            if flit is not None:
                for (source, target), channel in self.links.items():
                    if source == chip:
                        channel.send(self.now, flit)
        for (source, target), channel in self.links.items():
            for flit in channel.arrivals(self.now):
                self.ports[target].phy_receive(flit)
        for chip, port in self.ports.items():
            if self.deliver_ready[chip]:
                packet = port.fab_deliver()
                if packet is not None:
                    source, flits = packet
                    tag_number = get_field(flits[0], 8, 182)
                    self.delivered[chip].append((source, tag_number))

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def settle(self, limit=200000):
        for _ in range(limit):
            busy = any(self.pending.values()) or any(not c.empty() for c in self.links.values())
            windows = any(state.window or state.sync == OFFERING
                          for port in self.ports.values() for state in port.tx.dests)
            buffers = any(port.receive.buffer or port.tx.holding() for port in self.ports.values())
            if not (busy or windows or buffers):
                return True
            self.step()
        return False

    def tags_delivered(self, chip, source):
        return [tag for origin, tag in self.delivered[chip] if origin == source]

    def tags_sent(self, chip, dest):
        return [tag[2] for tag in self.sent[chip] if tag[1] == dest]


class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}")

    def exactly_once(self, name, bench, in_order):
        for (source, target) in bench.links:
            sent = bench.tags_sent(source, target)
            got = bench.tags_delivered(target, source)
            self.check(f"{name}: {source}->{target} delivered exactly once",
                       sorted(got) == sorted(sent) and len(set(got)) == len(got),
                       f"sent {len(sent)} delivered {len(got)} unique {len(set(got))}")
            if in_order:
                self.check(f"{name}: {source}->{target} in order", got == sent)

    def run(self):
        self.flit_format()
        self.register_map()
        self.clean_link()
        self.faulty_link()
        self.broken_return_path()
        self.busy_receiver()
        self.failed_destination()
        self.receiver_reset()
        self.sender_reset()
        self.retry_limits()
        self.busy_receiver_holds()
        self.unacked_before_receiver_reset()
        self.queue_admission()
        self.queue_admission_drops()
        self.queue_order()
        self.queue_reservation()
        self.queue_failure()
        self.queue_picked_at_failure()
        self.queue_resync()
        self.queue_offer()
        self.queue_enable_and_reset()
        print(f"{self.passed} passed, {self.failed} failed")
        return self.failed == 0

    def flit_format(self):
        rng = random.Random(1)
        for _ in range(20):
            bits = rng.getrandbits(224)
            self.check("crc matches the bitwise definition", crc32_224(bits) == crc32_224_bitwise(bits))
        flit = head_flit(5, 9, 4095, 9, 1, 6, payload=0x1234)
        fields = decode(flit)
        self.check("head fields", (fields.crc_ok, fields.kind, fields.dst, fields.src, fields.seq,
                                   fields.length, fields.path, fields.session)
                   == (True, KIND_HEAD, 5, 9, 4095, 9, 1, 6))
        self.check("head payload kept", flit & ((1 << 190) - 1) == 0x1234)
        flit = control_flit(63, 0, CTL_SYNC_ACCEPT, 77, 1, 3)
        fields = decode(flit)
        self.check("control fields", (fields.kind, fields.dst, fields.src, fields.ctype, fields.seq,
                                      fields.path, fields.session)
                   == (KIND_CTL, 63, 0, CTL_SYNC_ACCEPT, 77, 1, 3))
        self.check("control spare bits zero", get_field(flit, 0, 187) == 0)
        self.check("bit flip fails the crc", not decode(flit ^ (1 << 100)).crc_ok)
        self.check("crc field flip fails the crc", not decode(flit ^ (1 << 230)).crc_ok)

    def register_map(self):
        port = Port()
        regs = port.regs
        expected = {REG_ID: ID_VALUE, REG_CTRL: 0, REG_TIMEOUT: 0x400, REG_PRESCALE: 0xF,
                    REG_RETRY_LIMIT: 4, REG_AM_INTERVAL: 0x1000, REG_ACK_CFG: 0x00100004}
        for address, value in expected.items():
            self.check(f"reset value {address:#05x}", regs.read(address) == (value, False))
        self.check("write mask", not regs.write(REG_TIMEOUT, 0xFFFF1234)
                   and regs.read(REG_TIMEOUT)[0] == 0x1234)
        self.check("read-only ignores writes", not regs.write(REG_ID, 0) and regs.read(REG_ID)[0] == ID_VALUE)
        self.check("unmapped read", regs.read(0x034)[1])
        self.check("unmapped write", regs.write(0x200, 1))
        regs.write(COUNTER_ADDRESS["RX_PACKETS"], 0xFFFFFFFF)
        regs.count("RX_PACKETS")
        self.check("counter write and wrap", regs.read(COUNTER_ADDRESS["RX_PACKETS"])[0] == 0)
        port.in_reset = True
        self.check("access in core reset", regs.read(REG_ID)[1] and regs.write(REG_CHIP_ID, 1))
        port.in_reset = False
        port.configure(3, 2)
        self.check("status enable", regs.read(REG_STATUS)[0] >> 8 & 1 == 1)
        self.check("ctrl session", regs.session == 2 and regs.enable)
        self.check("enabled port takes a packet", port.inject(4, [0, 0]))
        regs.write(REG_CTRL, 0x20)
        self.check("disabled port takes nothing", not port.inject(4, [0, 0]) and port.cycle() is None)
        port.phy_receive(head_flit(3, 4, 0, 2, 0, 1))
        self.check("disabled port ignores the link", port.receive.current is None
                   and regs.counters["RX_SESSION_DROPS"] == 0)

    def clean_link(self):
        bench = Bench(seed=2)
        bench.offer_packets(1, 2, 60)
        bench.offer_packets(2, 1, 60)
        bench.run(200)
        self.check("clean link settles", bench.settle())
        self.exactly_once("clean link", bench, in_order=True)
        for chip, other in ((1, 2), (2, 1)):
            regs = bench.ports[chip].regs.counters
            far = bench.ports[other].regs.counters
            self.check(f"clean link counters {chip}",
                       regs["TX_PACKETS"] == 60 and far["RX_PACKETS"] == 60
                       and regs["TX_RESENT_FLITS"] == 0 and far["RX_DUPLICATES"] == 0
                       and regs["TX_DEST_FAILS"] == 0, str(regs))
            self.check(f"clean link acks {chip}", far["ACKS_SENT"] >= 60 // 4)

    def faulty_link(self):
        for seed in range(3, 8):
            bench = Bench(seed=seed, loss=0.05, duplicate=0.05, reorder=0.1, corrupt=0.03)
            bench.offer_packets(1, 2, 150)
            bench.offer_packets(2, 1, 150)
            bench.run(500)
            self.check(f"faulty link {seed} settles", bench.settle())
            failed = any(port.tx.failed_flags() for port in bench.ports.values())
            self.check(f"faulty link {seed} no failed destination", not failed)
            self.exactly_once(f"faulty link {seed}", bench, in_order=False)
            counters = bench.ports[1].regs.counters
            far = bench.ports[2].regs.counters
            self.check(f"faulty link {seed} resends counted", counters["TX_RESENT_FLITS"] > 0
                       and counters["TX_TIMEOUTS"] > 0)
            self.check(f"faulty link {seed} receive counters",
                       far["RX_PACKETS"] == 150 and far["RX_DUPLICATES"] > 0
                       and far["RX_CRC_ERRORS"] > 0)

    def broken_return_path(self):
        bench = Bench(seed=9)
        bench.links[(2, 1)].dead_paths = {0}
        bench.offer_packets(1, 2, 80)
        bench.run(300)
        self.check("broken return path settles", bench.settle())
        self.exactly_once("broken return path", bench, in_order=False)
        counters = bench.ports[1].regs.counters
        self.check("broken return path switches path", counters["TX_PATH_FAILS"] >= 1
                   and bench.ports[1].tx.dests[2].path == 1)
        self.check("broken return path keeps the destination", counters["TX_DEST_FAILS"] == 0)

    def busy_receiver(self):
        bench = Bench(seed=10)
        bench.ports[2].buffer_limit = 40
        bench.deliver_ready[2] = False
        bench.offer_packets(1, 2, 60)
        bench.run(3000)
        stalled = bench.ports[2].regs.counters["RX_BUSY_DROPS"]
        bench.deliver_ready[2] = True
        self.check("busy receiver settles", bench.settle())
        self.exactly_once("busy receiver", bench, in_order=False)
        counters = bench.ports[1].regs.counters
        self.check("busy receiver drops counted", stalled > 0)
        self.check("busy receiver no path or destination fail",
                   counters["TX_PATH_FAILS"] == 0 and counters["TX_DEST_FAILS"] == 0, str(counters))

    # The receiver keeps its session and base across the sender's failure, so the resync
    # offer must move its base over the discarded packets.
    def failed_destination(self):
        bench = Bench(seed=11)
        bench.offer_packets(1, 2, 10)
        self.check("link up before the failure", bench.settle())
        bench.links[(1, 2)].dead_paths = {0, 1}
        bench.offer_packets(1, 2, 10)
        bench.run(3000)
        port = bench.ports[1]
        self.check("dead link fails the destination", port.tx.failed_flags() == 1 << 2
                   and port.regs.read(REG_FAILED_LO)[0] == 1 << 2)
        counters = port.regs.counters
        self.check("failed destination counted", counters["TX_DEST_FAILS"] == 1
                   and counters["TX_DISCARDED_FLITS"] > 0)
        dropped_before = counters["TX_DROPPED_PACKETS"]
        bench.offer_packets(1, 2, 3)
        bench.run(50)
        self.check("failed destination drops new packets",
                   counters["TX_DROPPED_PACKETS"] == dropped_before + 3)
        bench.links[(1, 2)].dead_paths = set()
        delivered_before = len(bench.tags_delivered(2, 1))
        port.regs.write(REG_RESYNC, 2)
        bench.run(200)
        self.check("resync recovers the destination", port.tx.failed_flags() == 0)
        first_new = len(bench.sent[1])
        bench.offer_packets(1, 2, 20)
        self.check("resync settles", bench.settle())
        new_sent = [tag[2] for tag in bench.sent[1][first_new:]]
        got = bench.tags_delivered(2, 1)[delivered_before:]
        self.check("after resync delivered exactly once", sorted(got) == sorted(new_sent)
                   and len(new_sent) == 20, f"{len(got)} of {len(new_sent)}")

    def reset_port(self, bench, chip):
        port = bench.ports[chip]
        port.in_reset = True
        port.core_reset()
        port.in_reset = False
        bench.sessions[chip] = (bench.sessions[chip] + 1) % SESSION_MOD
        port.configure(chip, bench.sessions[chip])

    def receiver_reset(self):
        bench = Bench(seed=12, loss=0.02, reorder=0.05)
        bench.offer_packets(1, 2, 100)
        bench.run(150)
        self.reset_port(bench, 2)
        mark = len(bench.delivered[2])
        first_new = len(bench.sent[1])
        bench.offer_packets(1, 2, 50)
        self.check("receiver reset settles", bench.settle())
        after = [tag for origin, tag in bench.delivered[2][mark:] if origin == 1]
        new_sent = [tag[2] for tag in bench.sent[1][first_new:]]
        self.check("receiver reset: no duplicate after the reset", len(set(after)) == len(after))
        self.check("receiver reset: new packets delivered", set(new_sent) <= set(after))
        self.check("receiver reset: no failed destination", bench.ports[1].tx.failed_flags() == 0)
        self.check("receiver reset: sync requested", bench.ports[2].regs.counters["RX_SESSION_DROPS"] > 0)

    def sender_reset(self):
        bench = Bench(seed=13, loss=0.02, duplicate=0.02)
        bench.offer_packets(1, 2, 100)
        bench.run(150)
        self.reset_port(bench, 1)
        bench.pending[1].clear()
        mark = len(bench.delivered[2])
        first_new = len(bench.sent[1])
        bench.offer_packets(1, 2, 50)
        self.check("sender reset settles", bench.settle())
        after = [tag for origin, tag in bench.delivered[2][mark:] if origin == 1]
        new_sent = [tag[2] for tag in bench.sent[1][first_new:]]
        new_got = [tag for tag in after if tag in set(new_sent)]
        self.check("sender reset: new packets exactly once", sorted(new_got) == sorted(new_sent),
                   f"{len(new_got)} of {len(new_sent)}")
        self.check("sender reset: receiver on the new session",
                   bench.ports[2].receive.sources[1].session == bench.sessions[1])

    # A dead destination gets RETRY_LIMIT resends after its last progress and fails at the next
    # timeout, up to the largest limit the register holds.
    def retry_limits(self):
        for limit in (0, 4, 15):
            bench = Bench(seed=14)
            port = bench.ports[1]
            port.regs.write(REG_RETRY_LIMIT, limit)
            bench.offer_packets(1, 2, 1)
            self.check(f"retry limit {limit}: link up", bench.settle())
            bench.links[(1, 2)].dead_paths = {0, 1}
            counters = dict(port.regs.counters)
            bench.offer_packets(1, 2, 1)
            length = bench.pending[1][0][1]
            bench.run(64 * (limit + 4))
            timeouts = port.regs.counters["TX_TIMEOUTS"] - counters["TX_TIMEOUTS"]
            resent = port.regs.counters["TX_RESENT_FLITS"] - counters["TX_RESENT_FLITS"]
            self.check(f"retry limit {limit}: failed after {limit + 1} timeouts and {limit} resends",
                       port.tx.failed_flags() == 1 << 2 and timeouts == limit + 1
                       and resent == limit * len(length), f"{timeouts} timeouts, {resent} flits resent")

    # A receiver that stays busy holds its senders, and through head-of-line blocking every other
    # destination of theirs, until its own port is disabled. The sender then fails it after
    # RETRY_LIMIT + 1 timeouts that bring no BUSY.
    def busy_receiver_holds(self):
        bench = Bench(seed=15, chips=(1, 2, 3))
        sender = bench.ports[1]
        bench.ports[2].buffer_limit = 20
        bench.deliver_ready[2] = False
        since_busy = {"timeouts": 0}
        control = sender.tx.control
        timeout = sender.tx.timeout

        def watch_control(flit):
            if flit.ctype == CTL_BUSY and flit.session == sender.regs.session:
                since_busy["timeouts"] = 0
            control(flit)

        def watch_timeout(state):
            if state is sender.tx.dests[2]:
                since_busy["timeouts"] += 1
            timeout(state)

        sender.tx.control = watch_control
        sender.tx.timeout = watch_timeout
        bench.offer_packets(1, 2, 30)
        bench.offer_packets(1, 3, 5)
        bench.run(3000)
        counters = sender.regs.counters
        self.check("busy hold: sender resends without a failure", counters["TX_TIMEOUTS"] >= 5
                   and counters["TX_RESENT_FLITS"] > 0 and counters["TX_DEST_FAILS"] == 0, str(counters))
        self.check("busy hold: receiver drops for a full buffer", bench.ports[2].regs.counters["RX_BUSY_DROPS"] > 0)
        self.check("busy hold: other destination held", not bench.tags_delivered(3, 1) and bench.pending[1])
        bench.ports[2].regs.write(REG_CTRL, bench.sessions[2] << 4)
        bench.run(64 * (sender.regs.retry_limit + 4))
        timeouts = since_busy["timeouts"]
        self.check("busy hold: disabled receiver fails after RETRY_LIMIT + 1 timeouts",
                   sender.tx.failed_flags() == 1 << 2 and timeouts == sender.regs.retry_limit + 1,
                   f"{timeouts} timeouts after the last BUSY")
        bench.deliver_ready[2] = True
        self.check("busy hold: injection resumes", bench.settle())
        self.check("busy hold: other destination delivered", len(bench.tags_delivered(3, 1)) == 5)

    # Packets that a receiver delivered but had not acked when it was reset are resent and
    # delivered again, and no other packet is.
    def unacked_before_receiver_reset(self):
        bench = Bench(seed=16)
        bench.ports[1].regs.write(REG_TIMEOUT, 400)
        bench.ports[2].regs.write(REG_ACK_CFG, (60000 << 16) | 4)
        bench.offer_packets(1, 2, 3)
        bench.run(100)
        first = bench.tags_delivered(2, 1)
        self.check("unacked: three packets delivered without an ack", len(first) == 3
                   and bench.ports[2].regs.counters["ACKS_SENT"] == 0 and len(bench.ports[1].tx.dests[2].window) == 3)
        self.reset_port(bench, 2)
        bench.offer_packets(1, 2, 10)
        self.check("unacked: settles", bench.settle())
        got = bench.tags_delivered(2, 1)
        twice = sorted(tag for tag in set(got) if got.count(tag) > 1)
        self.check("unacked: exactly the unacked packets delivered again", twice == sorted(first)
                   and all(got.count(tag) == 2 for tag in first) and len(set(got)) == 13,
                   f"delivered again {twice}, first {first}")


    # RELEASE 2.0, THE INJECTION QUEUE

    def queue_port(self, **options):
        port = Port(**{**RELEASE_2_0, **options})
        port.configure(1, 1)
        return port

    # No cycle runs, so nothing leaves the queue.
    def queue_admission(self):
        port = self.queue_port()
        regs = port.regs
        self.check("queue: QUEUE_CAP resets to a quarter of the pool", regs.read(REG_QUEUE_CAP) == (64, False))
        self.check("queue: QUEUE_LEVEL is read-only", regs.write(REG_QUEUE_LEVEL, 5)
                   and regs.read(REG_QUEUE_LEVEL) == (0, False))
        taken = 0
        while taken < 100 and port.inject(2, [0] * 9):
            taken += 1
        self.check("queue: a destination waits once it holds QUEUE_CAP chunks",
                   taken == 22 and port.tx.queues[2].chunks == 66, f"{taken} packets taken")
        self.check("queue: a destination at its cap holds no other", port.inject(3, [0] * 9))
        regs.write(REG_QUEUE_CAP, 0)
        self.check("queue: QUEUE_CAP 0 is no cap", port.inject(2, [0] * 9))
        for _ in range(256):
            if port.tx.free_chunks <= 2 or not port.inject(4, [0] * 2):
                break
        self.check("queue: a packet waits for all of its chunks", not port.inject(5, [0] * 9))
        self.check("queue: chunks of 4 flits", port.inject(5, [0] * 5) and port.tx.free_chunks == 0)
        self.check("queue: full pool", not port.inject(6, [0] * 2))
        self.check("queue: QUEUE_LEVEL and its high-water mark", regs.read(REG_QUEUE_LEVEL)[0] == 256 | 256 << 16)

    def queue_admission_drops(self):
        bench = Bench(seed=20, port_options=dict(RELEASE_2_0, dest_count=32))
        port = bench.ports[1]
        counters = port.regs.counters
        bench.offer_packets(1, 2, 1)
        link_up = bench.settle()
        bench.links[(1, 2)].dead_paths = {0, 1}
        bench.offer_packets(1, 2, 1)
        bench.run(1000)
        failed = port.tx.failed_flags() == 1 << 2
        dropped = counters["TX_DROPPED_PACKETS"]
        taken = [port.inject(40, [0] * 3), port.inject(3, [0]), port.inject(3, [0] * 10), port.inject(2, [0] * 3)]
        self.check("queue drops: untracked chip, bad length and failed destination taken and dropped",
                   link_up and failed and all(taken) and counters["TX_DROPPED_PACKETS"] == dropped + 4)
        self.check("queue drops: dropped packets never enter the queue",
                   port.tx.used_chunks() == 0 and counters["TX_QUEUE_FREED"] == 0)

    # Chip 3 stops delivering, so its window fills with packets that are refused as busy, while chip 2
    # keeps taking. Packets for 2 offered after those for 3 overtake them.
    def queue_order(self):
        bench = Bench(seed=21, chips=(1, 2, 3), port_options=RELEASE_2_0, delay=(40, 40))
        tx = bench.ports[1].tx
        bench.ports[1].regs.write(REG_QUEUE_CAP, 0)
        bench.ports[3].buffer_limit = 20
        bench.deliver_ready[3] = False
        issued = []
        send_new = tx.send_new

        def watch(dest, packet):
            issued.append(packet.tag[2])
            return send_new(dest, packet)

        tx.send_new = watch
        for _ in range(200):
            bench.offer_packets(1, bench.rng.choice((2, 3)), 1)
        bench.run(6000)
        self.check("queue order: a destination without room holds only its own packets",
                   bench.tags_delivered(2, 1) == bench.tags_sent(1, 2)
                   and len(bench.tags_delivered(3, 1)) < len(bench.tags_sent(1, 3)),
                   f"{len(bench.tags_delivered(2, 1))} of {len(bench.tags_sent(1, 2))} delivered to 2")
        bench.deliver_ready[3] = True
        settled = bench.settle()
        # Busy drops are resent, so the far end delivers in the order of arrival; the port's own order
        # is the order of the first sends.
        for dest in (2, 3):
            first_sends = [tag for tag in issued if tag in set(bench.tags_sent(1, dest))]
            self.check(f"queue order: order kept for {dest}", settled and first_sends == bench.tags_sent(1, dest)
                       and sorted(bench.tags_delivered(dest, 1)) == sorted(first_sends))
        self.check("queue order: order across destinations is free",
                   sorted(issued) == sorted(tag[2] for tag in bench.sent[1])
                   and issued != [tag[2] for tag in bench.sent[1]])

    # Design review Q1: one destination, 2-flit packets and a long round trip, so picks are made
    # while earlier ones have not yet taken their slots.
    def queue_reservation(self):
        bench = Bench(seed=22, port_options=RELEASE_2_0, delay=(150, 150))
        bench.offer_packets(1, 2, 200, fixed_length=2)
        settled = bench.settle()
        tx = bench.ports[1].tx
        self.check("queue reservation: every head finds its room at issue", settled and tx.room_waits == 0,
                   f"{tx.room_waits} waits")
        self.check("queue reservation: the window fills and never overruns", tx.largest_window == tx.window_flits,
                   f"largest {tx.largest_window}")
        self.check("queue reservation: delivered in order", bench.tags_delivered(2, 1) == bench.tags_sent(1, 2))

    # A failure drops every packet still queued for the destination, even when a resync and its
    # accept clear the failed flag before the queue has drained.
    def queue_failure(self):
        bench = Bench(seed=23, port_options=RELEASE_2_0)
        port = bench.ports[1]
        tx = port.tx
        counters = port.regs.counters
        bench.offer_packets(1, 2, 4)
        link_up = bench.settle()
        packets = counters["TX_PACKETS"]
        bench.links[(1, 2)].dead_paths = {0, 1}
        bench.offer_packets(1, 2, 40)
        while not tx.failed_flags():
            bench.step()
        queued = len(tx.queued(2))
        self.check("queue failure: packets queued at the failure", link_up and queued > 0 and tx.queues[2].flush)
        bench.links[(1, 2)].dead_paths = set()
        port.regs.write(REG_RESYNC, 2)
        bench.run(60)
        self.check("queue failure: the accept clears the flag while the queue drains",
                   not tx.failed_flags() and tx.queues[2].flush)
        settled = bench.settle()
        offered_after = 44 - tx.admitted
        self.check("queue failure: every queued packet freed and counted twice",
                   settled and counters["TX_QUEUE_FREED"] >= queued and tx.admitted == counters["TX_PACKETS"] + counters["TX_QUEUE_FREED"]
                   and counters["TX_DROPPED_PACKETS"] == counters["TX_QUEUE_FREED"] + offered_after,
                   f"{queued} queued, {counters['TX_QUEUE_FREED']} freed, {counters['TX_DROPPED_PACKETS']} dropped")
        self.check("queue failure: freed packets take no sequence",
                   tx.dests[2].next_seq == counters["TX_PACKETS"] and tx.used_chunks() == 0)
        self.check("queue failure: flush ends with the queue",
                   not tx.queues[2].flush and port.regs.read(REG_QUEUE_LEVEL)[0] & 0x1FF == 0)
        sent_after = counters["TX_PACKETS"] - packets
        bench.offer_packets(1, 2, 5)
        self.check("queue failure: injection resumes after the resync", bench.settle()
                   and counters["TX_PACKETS"] == packets + sent_after + 5)

    # A packet picked before its destination fails is dropped at its issue.
    def queue_picked_at_failure(self):
        port = self.queue_port()
        tx = port.tx
        counters = port.regs.counters
        port.inject(5, [0] * 3)
        while not tx.picked:
            port.cycle()
        port.regs.write(REG_RETRY_LIMIT, 0)
        tx.timeout(tx.dests[5])
        flits = [port.cycle() for _ in range(20)]
        self.check("queue picked at failure: dropped at issue without a flit or a sequence",
                   not any(flits) and tx.dests[5].next_seq == 0 and not tx.picked and tx.used_chunks() == 0)
        self.check("queue picked at failure: counted in both counters",
                   counters["TX_DROPPED_PACKETS"] == 1 and counters["TX_QUEUE_FREED"] == 1)

    # A resync discards the window and leaves the queued packets, which go out after the offer,
    # even where one of them was picked before the resync.
    def queue_resync(self):
        bench = Bench(seed=24, port_options=RELEASE_2_0, delay=(150, 150))
        port = bench.ports[1]
        bench.offer_packets(1, 2, 4)
        link_up = bench.settle()
        bench.offer_packets(1, 2, 30)
        bench.run(400)
        for _ in range(1000):
            # a pick waits behind a packet on the PHY port
            if any(entry.dest == 2 for entry in port.tx.picked) and len(port.tx.output) >= 5:
                break
            bench.step()
        queued = port.tx.queued(2)
        level = port.regs.read(REG_QUEUE_LEVEL)[0] & 0x1FF
        port.regs.write(REG_RESYNC, 2)
        self.check("queue resync: queued packets kept", link_up and queued and port.tx.queued(2) == queued
                   and port.regs.read(REG_QUEUE_LEVEL)[0] & 0x1FF == level
                   and port.regs.counters["TX_DISCARDED_FLITS"] > 0)
        flits = []
        cycle = port.cycle

        def watch(phy_ready=True):
            flit = cycle(phy_ready)
            if flit is not None:
                flits.append(decode(flit))
            return flit

        port.cycle = watch
        mark = len(bench.tags_delivered(2, 1))
        settled = bench.settle()
        first = next((flit for flit in flits if flit.kind in (KIND_HEAD, KIND_CTL) and flit.dst == 2), None)
        self.check("queue resync: the offer goes first", first is not None and first.kind == KIND_CTL
                   and first.ctype == CTL_SYNC_OFFER)
        got = bench.tags_delivered(2, 1)[mark:]
        self.check("queue resync: queued packets delivered once and in order",
                   settled and [tag for tag in got if tag in {tag[2] for tag in queued}] == [tag[2] for tag in queued])

    def queue_offer(self):
        port = self.queue_port()
        port.inject(7, [0] * 3)
        flits = [decode(flit) for flit in (port.cycle() for _ in range(20)) if flit is not None]
        self.check("queue: an unsynced destination gets its offer ahead of the head",
                   [(flit.kind, flit.ctype) for flit in flits[:2]] == [(KIND_CTL, CTL_SYNC_OFFER), (KIND_HEAD, 0)])

    def queue_enable_and_reset(self):
        port = self.queue_port()
        for dest in range(8):
            port.inject(dest, [0] * 6)
        level = port.regs.read(REG_QUEUE_LEVEL)[0]
        port.regs.write(REG_CTRL, 0x10)
        flits = [port.cycle() for _ in range(50)]
        self.check("queue: a disabled port keeps its queue", not any(flits) and not port.tx.picked
                   and port.regs.read(REG_QUEUE_LEVEL)[0] == level == 16 | 16 << 16)
        port.regs.write(REG_CTRL, 0x11)
        port.regs.write(REG_QUEUE_CAP, 7)
        port.cycle()
        port.in_reset = True
        port.core_reset()
        port.in_reset = False
        self.check("queue: core reset empties the queue", port.regs.read(REG_QUEUE_LEVEL) == (0, False)
                   and port.tx.free_chunks == 256 and not port.tx.holding()
                   and port.regs.read(REG_QUEUE_CAP)[0] == 64)
        port.configure(1, 2)
        self.check("queue: a packet taken after the reset", port.inject(3, [0] * 9)
                   and port.regs.read(REG_QUEUE_LEVEL)[0] == 3 | 3 << 16)


def main():
    parser = argparse.ArgumentParser(description="Reference model of the link port")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if SelfTest().run() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
