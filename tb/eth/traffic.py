"""Stimulus and expected answers for the MAC bench, and bad copies for its self-test."""

import argparse
import random
import struct
import sys
import zlib

PREAMBLE = bytes([0x55] * 7 + [0xD5])
BROADCAST = b"\xff" * 6
REQUEST_PORT = 5000
MINIMUM_BODY = 60

MAC_DEFAULT = 0x024C31544B00
IP_DEFAULT = 0xC0A80164
READOUT_IP_DEFAULT = 0xC0A80101
READOUT_PORT_DEFAULT = 5001

# Which pulse counts a dropped frame, by drop reason (the Ethernet design note, section Drops)
COUNTED_BY = {
    "fcs": "rx",
    "rx_error": "rx",
    "ip_checksum": "none",
    "port": "none",
    "length": "request",
    "too_many": "request",
}


def mac_bytes(value):
    return value.to_bytes(6, "big")


def ip_bytes(value):
    return value.to_bytes(4, "big")


def checksum16(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet_body(destination, source, ethertype, payload):
    body = destination + source + struct.pack(">H", ethertype) + payload
    if len(body) < MINIMUM_BODY:
        body += bytes(MINIMUM_BODY - len(body))
    return body


def on_wire(body, fcs_error=False):
    fcs = zlib.crc32(body) & 0xFFFFFFFF
    if fcs_error:
        fcs ^= 0x00010000
    return PREAMBLE + body + struct.pack("<I", fcs)


def ipv4_packet(source, destination, payload, ident=0, ttl=64, bad_checksum=False, extra_length=0):
    total = 20 + len(payload) + extra_length
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, total, ident, 0x4000, ttl, 17, 0,
                         ip_bytes(source), ip_bytes(destination))
    checksum = checksum16(header)
    if bad_checksum:
        checksum ^= 0x0100
    return header[:10] + struct.pack(">H", checksum) + header[12:] + payload


def udp_datagram(source_ip, destination_ip, source_port, destination_port, payload,
                 with_checksum=True, extra_length=0):
    length = 8 + len(payload) + extra_length
    header = struct.pack(">HHHH", source_port, destination_port, length, 0)
    checksum = 0
    if with_checksum:
        pseudo = ip_bytes(source_ip) + ip_bytes(destination_ip) + struct.pack(">BBH", 0, 17, 8 + len(payload))
        checksum = checksum16(pseudo + header + payload) or 0xFFFF
    return header[:6] + struct.pack(">H", checksum) + payload


def arp_packet(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, operation, mac_bytes(sender_mac),
                       ip_bytes(sender_ip), mac_bytes(target_mac), ip_bytes(target_ip))


def register_hash(address):
    return ((address * 0x9E3779B1) ^ 0x5A5A1234) & 0xFFFFFFFF


# Address classes of the bench's register file behind bus_*. tb_eth.sv keeps the same table.
RUN_STATE = 0x000002
PLAIN = range(0x000100, 0x000140)
SCRATCH = range(0x000130, 0x000140)
CONSTANT = range(0x000140, 0x000160)
NARROW = range(0x000160, 0x000180)
GUARDED = range(0x020100, 0x020140)
IN_RESET = range(0x010100, 0x010120)
ETH = range(0x200000, 0x200006)
UNDECODED = [0x000180, 0x0001FF, 0x00FFFF, 0x030000, 0x1FFFFF, 0x200006, 0x200007, 0x7FFFFF, 0xFFFFFF]


class Board:
    def __init__(self):
        self.mac = MAC_DEFAULT
        self.ip = IP_DEFAULT
        self.readout_ip = READOUT_IP_DEFAULT
        self.readout_port = READOUT_PORT_DEFAULT
        self.events = 0
        self.running = False
        self.values = {}

    def value(self, address):
        if address in self.values:
            return self.values[address]
        if address == RUN_STATE:
            return 0
        if address in NARROW:
            return register_hash(address) & 0xFFF
        return register_hash(address)

    def eth_read(self, index):
        return [self.mac & 0xFFFFFFFF, self.mac >> 32, self.ip, self.readout_ip, self.readout_port,
                self.events][index]

    def eth_write(self, index, data):
        if index == 0:
            self.mac = (self.mac & 0xFFFF00000000) | data
        elif index == 1:
            self.mac = (self.mac & 0xFFFFFFFF) | (data & 0xFFFF) << 32
        elif index == 2:
            self.ip = data
        elif index == 3:
            self.readout_ip = data
        elif index == 4:
            self.readout_port = data & 0xFFFF

    def access(self, write, address, data):
        """Status and data of one bus operation, as the bench's register file answers it."""
        if address == RUN_STATE:
            if write:
                self.values[address] = data & 1
                self.running = bool(data & 1)
            return 0, self.value(address)
        if address in IN_RESET:
            return 2, 0
        if address in ETH:
            index = address - ETH.start
            if write and index < 5:
                if self.running:
                    return 3, 0
                self.eth_write(index, data)
            return 0, self.eth_read(index)
        if address in PLAIN or address in NARROW or address in GUARDED:
            if write:
                if address in GUARDED and self.running:
                    return 3, 0
                self.values[address] = data & (0xFFF if address in NARROW else 0xFFFFFFFF)
            return 0, self.value(address)
        if address in CONSTANT:
            return 0, self.value(address)
        return 1, 0


class Host:
    def __init__(self, mac, ip, port):
        self.mac = mac
        self.ip = ip
        self.port = port


HOSTS = [
    Host(0x0A1B2C3D4E01, 0xC0A8010A, 40001),
    Host(0x0A1B2C3D4E02, 0xC0A8010B, 40002),
    Host(0x0A1B2C3D4E03, 0xC0A80114, 51234),
]

# the hosts that take the readout, at the default and at the second readout address
READOUT_HOST = Host(0x0A1B2C3D4E10, READOUT_IP_DEFAULT, 40010)
SECOND_READOUT_HOST = Host(0x0A1B2C3D4E4D, 0xC0A8014D, 40077)


class Scenario:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.board = Board()
        self.commands = []
        self.expected = []
        self.next_id = 0
        self.sequences = set()
        self.rx_bad = 0
        self.dropped = 0

    # helpers
    def gap(self):
        roll = self.random.random()
        if roll < 0.3:
            return 12
        if roll < 0.9:
            return self.random.randint(12, 120)
        return self.random.randint(120, 2000)

    def sequence(self):
        while True:
            value = self.random.getrandbits(32)
            if value not in self.sequences:
                self.sequences.add(value)
                return value

    def new_id(self):
        self.next_id += 1
        return self.next_id

    def send(self, frame, gap=None, error_at=-1, first=None, alongside=()):
        identifier = self.new_id()
        gap = self.gap() if gap is None else gap
        if first is not None:
            # eth_rx sees the first byte in its first cycle, the other domains see the request end there
            lead = 4 if first == "rx" else (len(frame) - 2) * 8
            self.commands.append(f"first {first} {lead}")
            self.commands.extend(alongside)
            gap = 0
        self.commands.append(f"frame {identifier} {gap} {error_at} {len(frame)} " + " ".join(f"{b:02x}" for b in frame))
        return identifier

    def expect(self, identifier, kind, sequence=0, operations=(), body=b""):
        fields = [str(identifier), kind, f"{sequence:08x}", str(len(operations))]
        for write, address, data in operations:
            fields += [str(int(write)), f"{address:06x}", f"{data:08x}"]
        fields.append(str(len(body)))
        fields += [f"{b:02x}" for b in body]
        self.expected.append(" ".join(fields))

    # frames
    def request_payload(self, sequence, operations):
        payload = struct.pack(">I", sequence)
        for write, address, data in operations:
            payload += struct.pack(">I", address | (0x80000000 if write else 0))
            if write:
                payload += struct.pack(">I", data)
        return payload

    def request_frame(self, host, payload, destination_ip=None, destination_port=REQUEST_PORT,
                      destination_mac=None, fcs_error=False, bad_ip_checksum=False,
                      udp_extra=0, ip_extra=0, with_checksum=True):
        destination_ip = self.board.ip if destination_ip is None else destination_ip
        destination_mac = self.board.mac if destination_mac is None else destination_mac
        datagram = udp_datagram(host.ip, destination_ip, host.port, destination_port, payload,
                                with_checksum=with_checksum, extra_length=udp_extra)
        packet = ipv4_packet(host.ip, destination_ip, datagram, ident=self.random.getrandbits(16),
                             bad_checksum=bad_ip_checksum, extra_length=ip_extra)
        body = ethernet_body(mac_bytes(destination_mac), mac_bytes(host.mac), 0x0800, packet)
        return on_wire(body, fcs_error)

    def reply_body(self, host, payload, source_mac, source_ip):
        datagram = udp_datagram(source_ip, host.ip, REQUEST_PORT, host.port, payload, with_checksum=False)
        packet = ipv4_packet(source_ip, host.ip, datagram)
        return ethernet_body(mac_bytes(host.mac), mac_bytes(source_mac), 0x0800, packet)

    def request(self, host, operations, gap=None, with_checksum=True, first=None, alongside=(), wait=True,
                optional=False):
        """A good request: its operations run on the model and its reply is expected.

        The host waits for the reply unless told otherwise. An optional request may be dropped for want of
        room, so it only writes scratch registers and reads constant ones.
        """
        sequence = self.sequence()
        source_mac = self.board.mac
        source_ip = self.board.ip
        frame = self.request_frame(host, self.request_payload(sequence, operations), with_checksum=with_checksum)
        reply = struct.pack(">I", sequence)
        for write, address, data in operations:
            if address > 0xFFFFFF:
                status, value = 1, 0
            else:
                status, value = self.board.access(write, address, data)
            reply += struct.pack(">II", status, value)
        identifier = self.send(frame, gap, first=first, alongside=alongside)
        bus_operations = [operation for operation in operations if operation[1] <= 0xFFFFFF]
        self.expect(identifier, "maybe" if optional else "reply", sequence, bus_operations,
                    self.reply_body(host, reply, source_mac, source_ip))
        if wait:
            self.commands.append(f"await {identifier}")
        return identifier

    def bad_request(self, reason, host, operations, **options):
        sequence = self.sequence()
        payload = self.request_payload(sequence, operations)
        error_at = -1
        if reason == "fcs":
            frame = self.request_frame(host, payload, fcs_error=True)
        elif reason == "ip_checksum":
            frame = self.request_frame(host, payload, bad_ip_checksum=True)
        elif reason == "port":
            frame = self.request_frame(host, payload, destination_port=options["port"])
        elif reason == "length":
            variant = options["variant"]
            if variant == "partial_word":
                frame = self.request_frame(host, payload + b"\x12\x34")
            elif variant == "missing_data":
                frame = self.request_frame(host, payload[:-4])
            elif variant == "udp_long":
                frame = self.request_frame(host, payload, udp_extra=8)
            elif variant == "ip_long":
                frame = self.request_frame(host, payload, ip_extra=8)
            elif variant == "no_sequence":
                frame = self.request_frame(host, payload[:2])
            else:
                raise ValueError(variant)
        elif reason == "too_many":
            frame = self.request_frame(host, self.request_payload(sequence, [(False, 0x000140, 0)] * 184))
        elif reason == "rx_error":
            frame = self.request_frame(host, payload)
            error_at = options.get("error_at", 30)
        else:
            raise ValueError(reason)
        identifier = self.send(frame, error_at=error_at)
        if COUNTED_BY[reason] == "rx":
            self.rx_bad += 1
        elif COUNTED_BY[reason] == "request":
            self.dropped += 1
        self.expect(identifier, f"drop-{reason}:{COUNTED_BY[reason]}", sequence)
        return identifier

    def ignored_request(self, host, operations, destination_mac):
        sequence = self.sequence()
        frame = self.request_frame(host, self.request_payload(sequence, operations), destination_mac=destination_mac)
        identifier = self.send(frame)
        self.expect(identifier, "ignore", sequence)

    def arp_request(self, host, target_ip, broadcast=True, gap=None, wait=True):
        destination = BROADCAST if broadcast else mac_bytes(self.board.mac)
        packet = arp_packet(1, host.mac, host.ip, 0, target_ip)
        identifier = self.send(on_wire(ethernet_body(destination, mac_bytes(host.mac), 0x0806, packet)), gap)
        if target_ip == self.board.ip:
            answer = arp_packet(2, self.board.mac, self.board.ip, host.mac, host.ip)
            self.expect(identifier, "arp", 0, (), ethernet_body(mac_bytes(host.mac), mac_bytes(self.board.mac),
                                                                0x0806, answer))
            if wait:
                self.commands.append(f"await {identifier}")
        else:
            self.expect(identifier, "ignore")

    def arp_answer(self, host):
        packet = arp_packet(2, host.mac, host.ip, self.board.mac, self.board.ip)
        identifier = self.send(on_wire(ethernet_body(mac_bytes(self.board.mac), mac_bytes(host.mac), 0x0806, packet)))
        self.expect(identifier, "ignore")

    # events
    def event(self, empty=False, stall=None, long_stall_at=-1, emit=True):
        frame_number = self.random.getrandbits(12)
        header = (0xA5 << 56) | (self.random.getrandbits(8) << 48) | (frame_number << 36) \
            | (self.random.getrandbits(6) << 30) | (int(empty) << 29) | (self.random.getrandbits(8) << 8)
        words = [header]
        if not empty:
            words += [self.random.getrandbits(64) for _ in range(46)]
        count = len(words) + 1
        words.append((0x5A << 56) | (frame_number << 44) | (count << 32))
        stall = self.random.choice([0, 0, 10, 30, 60]) if stall is None else stall
        identifier = self.new_id()
        command = f"event {identifier} {stall} {long_stall_at} {len(words)} " + " ".join(f"{w:016x}" for w in words)
        if emit:
            self.commands.append(command)
        self.board.events += 1
        return command

    # control
    def sync(self, label):
        self.commands.append(f"sync {label} {self.rx_bad} {self.dropped}")

    def wait(self, nanoseconds):
        self.commands.append(f"wait {nanoseconds}")

    def reset(self, domain, delay_ns, cycles):
        self.commands.append(f"reset {domain} {delay_ns} {cycles}")

    def register_port(self, write, index, data, emit=True):
        if write:
            self.board.eth_write(index, data)
        if index < 6:
            command = f"regport {int(write)} {index} {data:08x} 0 {self.board.eth_read(index):08x}"
        else:
            command = f"regport {int(write)} {index} {data:08x} 1 00000000"
        if emit:
            self.commands.append(command)
        return command

    def reset_phase_operations(self, least=1):
        """Writes go to scratch registers that are never read, so a request lost at a reset changes nothing.

        The first operation writes random data, which tells the request's operations apart from those of
        any other request on the bus.
        """
        operations = [(True, self.random.choice(SCRATCH), self.random.getrandbits(32))]
        for _ in range(self.random.randint(least, 10) - 1):
            if self.random.random() < 0.5:
                operations.append((True, self.random.choice(SCRATCH), self.random.getrandbits(32)))
            else:
                operations.append((False, self.random.choice(CONSTANT), 0))
        return operations

    def random_operations(self, count):
        operations = []
        for _ in range(count):
            roll = self.random.random()
            if roll < 0.45:
                address = self.random.choice(range(PLAIN.start, SCRATCH.start))
            elif roll < 0.55:
                address = self.random.choice(CONSTANT)
            elif roll < 0.65:
                address = self.random.choice(NARROW)
            elif roll < 0.75:
                address = self.random.choice(GUARDED)
            elif roll < 0.82:
                address = self.random.choice(IN_RESET)
            elif roll < 0.90:
                address = self.random.choice(UNDECODED)
            else:
                address = self.random.choice(ETH[:-1])
            write = self.random.random() < 0.5 and address not in ETH
            operations.append((write, address, self.random.getrandbits(32)))
        return operations


def build(seed, scale, rounds):
    s = Scenario(seed)
    a, b, c = HOSTS
    s.wait(2000)

    # an event before the readout host has sent anything
    s.event()

    # address resolution
    s.arp_request(a, s.board.ip)
    s.arp_request(b, 0xC0A80165)
    s.arp_request(c, s.board.ip)
    s.arp_answer(b)
    s.arp_request(b, 0xC0A80163)
    s.sync("arp")

    # register requests
    s.request(READOUT_HOST, [(False, address, 0) for address in ETH])
    s.request(a, [(False, 0x000100, 0), (True, 0x000100, 0x12345678), (False, 0x000100, 0),
                  (True, 0x000141, 0xFFFFFFFF), (True, 0x000162, 0xDEADBEEF), (False, 0x010100, 0),
                  (True, 0x010101, 1), (False, 0x000180, 0), (True, 0xFFFFFF, 5)])
    s.request(b, [(False, address, 0) for address in UNDECODED])
    s.request(c, [(True, 0x020100, 0xCAFEF00D), (False, 0x020100, 0)], with_checksum=False)
    s.request(a, [(False, 0x000141, 0), (False, 0x01000141, 0), (True, 0x7F000102, 0x77), (False, 0x000102, 0)])
    for _ in range(6 * scale):
        s.request(s.random.choice(HOSTS), s.random_operations(s.random.randint(1, 12)))
    s.request(a, s.random_operations(150))
    s.sync("requests")

    # dropped frames, each followed by a read of what it would have written
    bad_cases = [("fcs", {}), ("ip_checksum", {}), ("port", {"port": 5002}), ("port", {"port": 4999}),
                 ("length", {"variant": "partial_word"}), ("length", {"variant": "missing_data"}),
                 ("length", {"variant": "udp_long"}), ("length", {"variant": "ip_long"}),
                 ("length", {"variant": "no_sequence"}), ("too_many", {}), ("rx_error", {"error_at": 40})]
    for index, (reason, options) in enumerate(bad_cases):
        address = 0x000110 + index
        s.bad_request(reason, a, [(True, 0x000108, index), (True, address, 0xBAD00000 + index)], **options)
        s.request(b, [(False, address, 0), (False, 0x000108, 0)])
    s.ignored_request(a, [(True, 0x00010F, 0xBAD0BAD0)], 0x0A1B2C3D4E77)
    s.request(a, [(False, 0x00010F, 0)])
    s.sync("dropped")

    # two requests, or a request and an ARP request, at the shortest gap
    for _ in range(3 * scale):
        first = s.request(s.random.choice(HOSTS), s.random_operations(s.random.randint(1, 8)), gap=12, wait=False)
        if s.random.random() < 0.3:
            s.arp_request(c, s.board.ip, gap=12)
        else:
            s.request(s.random.choice(HOSTS), s.random_operations(s.random.randint(1, 8)), gap=12)
        s.commands.append(f"await {first}")
    s.sync("back-to-back")

    # A burst beyond any buffer: each request is answered whole or dropped and counted.
    for _ in range(scale):
        for _ in range(8):
            s.request(s.random.choice(HOSTS), s.reset_phase_operations(), gap=12, wait=False, optional=True)
        s.sync("burst")

    # readout against replies
    for _ in range(4 * scale):
        for _ in range(3):
            s.event(empty=s.random.random() < 0.3)
            s.request(s.random.choice(HOSTS), s.random_operations(s.random.randint(1, 8)))
        s.event(stall=0, long_stall_at=0)
        s.event(empty=True, stall=50)
    s.sync("readout")
    s.request(a, [(False, 0x200005, 0)])
    s.sync("event-counter")

    # a new readout destination, before and after its host has sent a request
    s.request(a, [(True, 0x200003, SECOND_READOUT_HOST.ip), (True, 0x200004, 6123), (False, 0x200003, 0),
                  (False, 0x200004, 0)])
    s.sync("new-destination")
    for _ in range(2):
        s.event()
    s.sync("new-destination-unheard")
    s.request(SECOND_READOUT_HOST, [(False, 0x200003, 0)])
    for _ in range(3):
        s.event()
    s.sync("new-destination-events")
    s.request(b, [(True, RUN_STATE, 1), (True, 0x200004, 7000), (True, 0x200003, 0), (False, 0x200004, 0),
                  (True, 0x020101, 0x55AA55AA), (False, 0x020101, 0), (True, 0x000101, 0x600DF00D),
                  (True, 0x200000, 0x11223344), (False, 0x200000, 0)])
    s.request(b, [(True, RUN_STATE, 0), (False, RUN_STATE, 0), (False, 0x200003, 0)])
    s.sync("guarded")

    # each domain's reset alone in mid-traffic, then a request in the first cycle after it
    periods = {"rx": 8, "tx": 8, "ctrl": 40}
    for domain in ("rx", "tx", "ctrl"):
        for round_index in range(rounds):
            s.event()
            s.request(s.random.choice(HOSTS), s.reset_phase_operations(), gap=s.random.randint(12, 60))
            s.event()

            # The reset falls inside the next request, and ends after it with room for the first one.
            during = s.reset_phase_operations(least=6)
            first_reads = [(False, address, 0) for address in ETH if address != 0x200005]
            duration = (30 + len(s.request_frame(HOSTS[1], s.request_payload(0, during)))) * 8
            lead = 4 if domain == "rx" else (len(s.request_frame(a, s.request_payload(0, first_reads))) - 2) * 8
            if domain == "ctrl":
                # while the request runs on the bus, so that it runs again after the reset
                delay = duration + s.random.randint(300, 2500)
                cycles = max(0, duration - delay + lead) // periods[domain] + s.random.randint(8, 30)
            else:
                delay = int(duration * s.random.uniform(0.1, 0.9))
                cycles = (duration - delay + lead) // periods[domain] + s.random.randint(8, 30)
            s.reset(domain, delay, cycles)
            s.event(stall=20)
            s.request(HOSTS[1], during, gap=30, wait=False, optional=True)

            # an event and a register access wait for eth_tx in its first cycle out of reset
            alongside = [s.register_port(False, 3, 0, emit=False), s.event(emit=False)] if domain == "tx" else []
            s.request(a, first_reads, first=domain, alongside=alongside, wait=False)
            for _ in range(2):
                s.request(s.random.choice(HOSTS), s.reset_phase_operations(), gap=s.random.randint(12, 60),
                          wait=False, optional=True)
            s.event()
            s.wait(20000)
            s.arp_request(b, s.board.ip)
            s.sync(f"{domain}-reset-{round_index}")

    # configuration written on the eth_tx port itself
    s.register_port(True, 4, 5001)
    s.register_port(True, 3, READOUT_IP_DEFAULT)
    s.register_port(False, 4, 0)
    s.register_port(False, 6, 0)
    s.register_port(True, 7, 0x1234)
    s.request(READOUT_HOST, [(False, 0x200003, 0), (False, 0x200004, 0)])
    s.event()
    s.sync("final")
    return s


def write_files(scenario, stimulus_path, expected_path):
    with open(stimulus_path, "w") as handle:
        handle.write("\n".join(scenario.commands) + "\nend\n")
    with open(expected_path, "w") as handle:
        handle.write("\n".join(scenario.expected) + "\n")


def corrupt(source, destination, kind, skip):
    """Copy an expected file with one value changed and say which."""
    lines = open(source).read().splitlines()
    seen = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[1] != kind.split(":")[0]:
            continue
        if seen < skip:
            seen += 1
            continue
        identifier = fields[0]
        operations = int(fields[3])
        body_at = 4 + 3 * operations
        if kind == "reply":
            # last byte of the last data word of the reply payload
            length = int(fields[body_at])
            ip_total = int(fields[body_at + 1 + 16], 16) << 8 | int(fields[body_at + 1 + 17], 16)
            position = 14 + ip_total - 1
            if position >= length:
                continue
            fields[body_at + 1 + position] = f"{int(fields[body_at + 1 + position], 16) ^ 0x01:02x}"
            print(f"frame {identifier}: reply byte {position} changed to {fields[body_at + 1 + position]}")
        elif kind == "arp":
            position = 14 + 14
            fields[body_at + 1 + position] = f"{int(fields[body_at + 1 + position], 16) ^ 0x01:02x}"
            print(f"frame {identifier}: ARP reply byte {position} changed")
        elif kind == "reply:operation":
            if operations == 0:
                continue
            fields[5] = f"{int(fields[5], 16) ^ 0x000001:06x}"
            print(f"frame {identifier}: address of operation 0 changed to {fields[5]}")
        else:
            raise ValueError(kind)
        lines[number] = " ".join(fields)
        with open(destination, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 0
    print(f"no {kind} entry to change", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate")
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--scale", type=int, default=1)
    generate.add_argument("--rounds", type=int, default=2)
    generate.add_argument("--stimulus", required=True)
    generate.add_argument("--expected", required=True)
    bad = commands.add_parser("corrupt")
    bad.add_argument("source")
    bad.add_argument("destination")
    bad.add_argument("--kind", required=True, choices=["reply", "arp", "reply:operation"])
    bad.add_argument("--skip", type=int, default=3)
    arguments = parser.parse_args()

    if arguments.command == "generate":
        scenario = build(arguments.seed, arguments.scale, arguments.rounds)
        write_files(scenario, arguments.stimulus, arguments.expected)
        kinds = [line.split()[1] for line in scenario.expected]
        print(f"{len(scenario.commands)} commands, " + ", ".join(f"{kinds.count(k)} {k}" for k in sorted(set(kinds)))
              + f", {scenario.board.events} events")
        return 0
    return corrupt(arguments.source, arguments.destination, arguments.kind, arguments.skip)


if __name__ == "__main__":
    sys.exit(main())
