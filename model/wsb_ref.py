#!/usr/bin/env python3
"""Wagga-SB ordering reference"""

import sys
from dataclasses import dataclass, field

SEQ_MOD = 256
WINDOW = 127
KIND_ORDER = {"RST": 0, "ARR": 1, "ISS": 2, "ACK": 3, "RSP": 4}


def flow_hash(addr):
    return (addr & 0x7FFF) ^ ((addr >> 15) & 0x7FFF) ^ ((addr >> 30) & 0x3FF)


def key_mix(key):
    upper = key >> 9
    spread = (((upper >> 9) & 0xF) << 5) | ((upper >> 8) & 0x1F)
    return (upper << 9) | ((key & 0x1FF) ^ (upper & 0x1FF) ^ spread)


def slice_of(src, addr):
    return (key_mix((src << 15) | flow_hash(addr)) >> 7) & 0x3


def flow_of(src, addr):
    return (src, flow_hash(addr))


def is_behind(seq, expected):
    return (seq - expected) % SEQ_MOD > WINDOW


@dataclass
class Request:
    cycle: int
    plane: int
    src: int
    seq: int
    head: bool
    write: bool
    stag: int
    addr: int
    issued_cycle: int = None
    chan: int = None
    ctag: int = None
    acked_cycle: int = None


@dataclass
class Flow:
    last_issued: int = None
    in_flight: list = field(default_factory=list)


class Reference:
    def __init__(self, out=sys.stdout):
        self.out = out
        self.passed = 0
        self.failed = 0
        self.failures = []
        self.dropped_acks = 0
        self.events = 0
        self.forget()

    def forget(self):
        self.pending = {}
        self.flows = {}
        self.channel = {}

    # record one check
    def check(self, ok, cycle, kind, detail):
        if ok:
            self.passed += 1
            return True
        self.failed += 1
        self.failures.append(kind)
        print(f"FAIL cycle {cycle}: {kind}: {detail}", file=self.out)
        return False

    def flow(self, request):
        return self.flows.setdefault(flow_of(request.src, request.addr), Flow())

    # events
    def reset(self, cycle):
        print(f"cycle {cycle}: reset, {len(self.pending)} requests cancelled", file=self.out)
        self.forget()

    def arrival(self, cycle, plane, src, seq, head, write, stag, addr):
        request = Request(cycle, plane, src, seq, bool(head), bool(write), stag, addr)
        self.check((src, stag) not in self.pending, cycle, "source tag reused while outstanding",
                   f"src {src} stag {stag}")
        self.pending[(src, stag)] = request

    def issue(self, cycle, chan, src, stag, ctag, addr, write):
        request = self.pending.get((src, stag))
        if not self.check(request is not None, cycle, "issue of a request that is not outstanding",
                          f"src {src} stag {stag}"):
            return
        if not self.check(request.issued_cycle is None, cycle, "request issued twice",
                          f"src {src} stag {stag} seq {request.seq}"):
            return
        self.check(cycle > request.cycle, cycle, "issue before its arrival", f"src {src} stag {stag}")
        self.check(addr == request.addr and bool(write) == request.write, cycle,
                   "issue does not match its request", f"src {src} stag {stag}")
        expected_chan = slice_of(src, request.addr)
        self.check(chan == expected_chan, cycle, "channel is not the slice of the hash",
                   f"src {src} addr {request.addr:x} on ch{chan}, slice {expected_chan}")
        self.check((chan, ctag) not in self.channel, cycle, "channel tag reused while in flight",
                   f"ch{chan} tag {ctag}")

        # order within the flow
        # A header with head set on an idle flow is issued whatever its sequence (interface, Normal
        # operation): the flow may have lost its expected sequence when its way was reused.
        flow = self.flow(request)
        if flow.last_issued is None:
            self.check(request.head, cycle, "issued out of sequence order",
                       f"src {src} seq {request.seq} is the first issue of its flow and has no head")
        elif request.head and not flow.in_flight:
            self.passed += 1
        else:
            following = (flow.last_issued + 1) % SEQ_MOD
            self.check(request.seq == following, cycle, "issued out of sequence order",
                       f"src {src} seq {request.seq} after seq {flow.last_issued}")
        for other in flow.in_flight:
            if other.seq == (request.seq - 1) % SEQ_MOD:
                kind = "issued while its predecessor is uncommitted"
            else:
                kind = "more than one request in flight for a flow"
            self.check(False, cycle, kind, f"src {src} seq {request.seq} with seq {other.seq} in flight")
        if not flow.in_flight:
            self.passed += 1

        request.issued_cycle = cycle
        request.chan = chan
        request.ctag = ctag
        flow.last_issued = request.seq
        flow.in_flight.append(request)
        self.channel[(chan, ctag)] = request

    def acknowledge(self, cycle, chan, ctag):
        request = self.channel.pop((chan, ctag), None)
        if request is None:
            self.dropped_acks += 1
            return
        request.acked_cycle = cycle
        self.flow(request).in_flight.remove(request)

    def respond(self, cycle, plane, src, stag, status):
        request = self.pending.pop((src, stag), None)
        if not self.check(request is not None, cycle, "response without an outstanding request",
                          f"src {src} stag {stag} {status}"):
            return
        self.check(plane == request.plane, cycle, "response on the wrong plane",
                   f"src {src} stag {stag} on plane {plane}, arrived on plane {request.plane}")
        name = f"src {src} seq {request.seq} stag {stag}"

        if status == "commit":
            self.check(request.acked_cycle is not None and request.acked_cycle < cycle, cycle,
                       "commit without an acknowledgement of its channel tag", name)
        elif status == "error":
            self.check(request.issued_cycle is None, cycle, "error for an issued request", name)
            last = self.flow(request).last_issued
            behind = last is not None and is_behind(request.seq, (last + 1) % SEQ_MOD)
            self.check(behind, cycle, "error for a request that is not behind", name)
        elif status == "retry":
            # The testbench cannot see the hold buffer or the table, so any retry of a
            # request that was not issued is legal.
            self.check(request.issued_cycle is None, cycle, "retry for an issued request", name)
        else:
            self.check(False, cycle, "unknown response status", f"{name} {status}")

    def finish(self, cycle):
        for request in self.pending.values():
            self.check(False, cycle, "request without a response",
                       f"src {request.src} seq {request.seq} stag {request.stag} "
                       f"arrived in cycle {request.cycle}")
        self.pending = {}

    # trace input
    def run(self, lines):
        events = []
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) < 3 or words[0] != "TRACE":
                continue
            if words[1] not in KIND_ORDER:
                raise ValueError(f"line {number}: unknown trace event {words[1]}")
            events.append((int(words[2]), KIND_ORDER[words[1]], number, words[1], words[3:]))
        events.sort()

        last_cycle = 0
        for cycle, _, number, kind, args in events:
            self.events += 1
            last_cycle = cycle
            if self.events % 10000 == 0:
                print(f"cycle {cycle}: {self.events} events, {self.failed} failed", file=self.out)
            try:
                self.dispatch(cycle, kind, args)
            except (ValueError, IndexError) as problem:
                raise ValueError(f"line {number}: {problem}") from None
        self.finish(last_cycle)

    def dispatch(self, cycle, kind, args):
        if kind == "RST":
            self.reset(cycle)
        elif kind == "ARR":
            plane, src, seq, head, write, stag = (int(word) for word in args[:6])
            self.arrival(cycle, plane, src, seq, head, write, stag, int(args[6], 16))
        elif kind == "ISS":
            chan, src, stag, ctag = (int(word) for word in args[:4])
            self.issue(cycle, chan, src, stag, ctag, int(args[4], 16), int(args[5]))
        elif kind == "ACK":
            self.acknowledge(cycle, int(args[0]), int(args[1]))
        else:
            plane, src, stag = (int(word) for word in args[:3])
            self.respond(cycle, plane, src, stag, args[3])


def check_file(path, out=None):
    out = out or sys.stdout
    reference = Reference(out)
    with open(path) as trace:
        reference.run(trace)
    print(f"{path}: {reference.events} events, {reference.dropped_acks} acknowledgements dropped",
          file=out)
    print(f"{reference.passed} passed, {reference.failed} failed", file=out)
    return reference


def main(argv):
    if len(argv) != 2:
        print("usage: wsb_ref.py LOGFILE", file=sys.stderr)
        return 2
    reference = check_file(argv[1])

    # A log without trace lines checks nothing, so it cannot pass.
    if reference.events == 0:
        print(f"{argv[1]}: no trace event, so nothing was checked")
        return 1
    return 1 if reference.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
