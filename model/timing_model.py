# Cycle model of the engine
#
# Simplifications
#
# Every register is a value after an edge. Edge e computes the next values
# from those after edge e - 1, and an event is stamped with the edge at which
# its register is written. The query that transfers at edge 0 reaches the
# ingress register at edge 0.
#
# The ingress has an input register and a two-entry skid buffer. Ready after
# an edge is high when the skid entries after the edge, plus one while ready
# was high, come to at most one. Whether the next cycle forwards the input
# register or the skid head is decided a cycle ahead and registered.
#
# The query unit decides at its first stage from the forwarded packet, so a
# query forwarded at edge 1 takes its tag at edge 2. The request register
# follows at edge 3, the gather's request register at edge 4 and the window
# entry at edge 5.
#
# A credit crossing is modelled as a counter, a one-cycle pulse from the
# receiver and one input register at the sender. The lane spends a pulse in
# the cycle after its input register took it. The ingress and the query unit
# spend it only once it is in their counters, a cycle later, because their
# send decisions are registered.
#
# A window entry that leaves at edge e is free for the request buffer only
# from edge e + 1, because the allocator reads the registered valid bits.
#
# Bank reads and zero rows reach the return register three edges after the
# grant and the lane input register one edge later. The lane reads one row a
# cycle in tag rotation. It takes a row from its input register in the cycle
# after the row arrives, or from the register that holds the last arrival a
# cycle later. An older row is read from the register file and loaded a cycle
# after the read, and such reads follow each other while the next row is
# already stored. A window row leaves the lane output register three edges
# after the load of its second row.
#
# The lane pipeline stalls as a whole while its next window row has no row
# credit.
#
# The top's row buffer takes a lane row one edge after the lane sends it. The
# merge writes the output buffer when all four heads are present, and the
# port offers the beat from the next cycle. The merge frees a tag as the last
# beat enters the output buffer, and the query unit counts it free one edge
# later.
#
# Fills are not modelled, so no request waits for a buffered fill.

from collections import deque

from bank_mapping import bank_of
from window_model import (
    FIRST_MAX,
    FIRST_MIN,
    LEVELS,
    TAPS,
    WINDOW_ROWS,
    decode_query,
    compute_request,
    decode_configuration,
    is_configuration,
    Configuration,
)

BANKS = 4
TAGS = 6
FWD_QUERY_DEPTH = 4
REQ_DEPTH = 4
ROW_DEPTH = 4
INGRESS_DEPTH = 2
OUTPUT_DEPTH = 2
GRANT_TO_LANE = 4


class CreditLink:
    def __init__(self, depth, bypass=True):
        self.count = depth
        self.bypass = bypass
        self.returned = False
        self.pulse = False

    def available(self):
        return self.count + int(self.bypass and self.returned) > 0

    def step(self, send, free):
        """Advance one edge with the sender's transfer and the receiver's freed entry."""
        self.count += int(self.returned) - int(send)
        assert self.count >= 0
        self.returned = self.pulse
        self.pulse = free


class Entry:
    def __init__(self, tag, query, request, mapping=None):
        self.tag = tag
        self.query = query
        self.slot = request.slot
        self.pending = []
        self.zero = []
        self.bank = []
        for level, level_request in enumerate(request.levels):
            row = level_request.first_row
            column = level_request.first_column
            columns_outside = column in (FIRST_MIN, FIRST_MAX)
            zero = [columns_outside or not 0 <= row + i < 16 for i in range(TAPS)]
            self.zero.append(zero)
            self.bank.append([bank_of(row + i, level, request.slot, mapping) if not zero[i] else None
                              for i in range(TAPS)])
            self.pending.append(list(range(TAPS)))

    def done(self):
        return not any(self.pending)


class Lane:
    def __init__(self):
        self.arrival = [[None] * TAPS for _ in range(TAGS)]
        self.tag = 0
        self.row = 0
        self.pending = None
        self.read_stage = None
        self.horizontal_stage = None
        self.vertical_stage = None
        self.credit = CreditLink(ROW_DEPTH)

    def step(self, edge, credit_freed):
        """Advance the lane pipeline and return the window row sent at this edge."""
        sending = self.vertical_stage is not None and self.vertical_stage[1] >= 1
        stall = sending and not self.credit.available()
        sent = None
        if not stall:
            if sending:
                sent = (self.vertical_stage[0], self.vertical_stage[1] - 1)
            self.vertical_stage = self.horizontal_stage
            self.horizontal_stage = self.read_stage
            self.read_stage = None
            cycle = edge - 1
            arrival = self.arrival[self.tag][self.row]
            if self.pending is not None:
                self.read_stage = self.pending
                self.pending = None
                if arrival is not None and arrival <= cycle - 1:
                    self.pending = self.claim()
            elif arrival is not None and arrival >= cycle - 1:
                self.read_stage = self.claim()
            elif arrival is not None:
                self.pending = self.claim()
        self.credit.step(sent is not None, credit_freed)
        return sent

    def claim(self):
        claimed = (self.tag, self.row)
        self.arrival[self.tag][self.row] = None
        self.row += 1
        if self.row == TAPS:
            self.row = 0
            self.tag = (self.tag + 1) % TAGS
        return claimed


class Engine:
    """Cycle model from the query port to the window port."""

    def __init__(self, depth, packets, offer_edges=None, window_ready=None, requests=None, gaps=None,
                 mapping=None):
        self.depth = depth
        self.mapping = mapping
        self.packets = list(packets)
        self.offer_edges = list(offer_edges) if offer_edges is not None else [0] * len(self.packets)
        self.gaps = list(gaps) if gaps is not None else [0] * len(self.packets)
        self.window_ready = window_ready or (lambda edge: True)
        self.requests = self.resolve_requests(requests)

        self.edge = 0
        self.next_packet = 0
        self.last_accept = -1
        self.query_ready = True
        self.input_packet = None
        self.send_input = False
        self.send_skid = False
        self.ingress = deque()
        self.fwd = CreditLink(FWD_QUERY_DEPTH, bypass=False)
        self.query_buffer = deque()

        self.tags_in_use = 0
        self.allocate_pointer = 0
        self.stage2 = None
        self.stage3 = None
        self.req = CreditLink(REQ_DEPTH, bypass=False)
        self.request_register = None
        self.request_buffer = deque()
        self.window = []
        self.occupancy = []

        self.return_events = {}
        self.lanes = [Lane() for _ in range(LEVELS)]
        self.row_buffers = [deque() for _ in range(LEVELS)]
        self.output = deque()
        self.output_count = 0
        self.tag_query = {}
        self.release_pending = 0

        self.accept_edge = {}
        self.issue_edge = {}
        self.entry_edge = {}
        self.grants = {}
        self.beat_edges = {}
        self.done_edge = {}
        self.beats = []

    def resolve_requests(self, requests):
        resolved = {}
        configuration = Configuration()
        query = 0
        for index, packet in enumerate(self.packets):
            if is_configuration(packet):
                configuration = decode_configuration(packet)
                continue
            if requests is not None:
                resolved[index] = requests[query]
            else:
                resolved[index] = compute_request(configuration, decode_query(packet))
            query += 1
        return resolved

    # Scheduler

    def schedule(self, edge):
        grants = []
        free_banks = [True] * BANKS
        pointer = edge % LEVELS
        for step in range(LEVELS):
            level = (pointer + step) % LEVELS
            head = next((entry for entry in self.window if entry.pending[level]), None)
            if head is None:
                continue
            head_row = head.pending[level][0]
            choice = None
            if head.zero[level][head_row]:
                choice = (head, head_row)
            elif free_banks[head.bank[level][head_row]]:
                choice = (head, head_row)
            else:
                for entry in self.window:
                    row = next((i for i in entry.pending[level]
                                if not entry.zero[level][i] and free_banks[entry.bank[level][i]]), None)
                    if row is not None:
                        choice = (entry, row)
                        break
            if choice is None:
                continue
            entry, row = choice
            if not entry.zero[level][row]:
                free_banks[entry.bank[level][row]] = False
            grants.append((entry, level, row))
        return grants

    # One edge

    def step(self):
        edge = self.edge = self.edge + 1

        # Window port
        released = self.release_pending
        self.release_pending = 0
        if self.output and self.window_ready(edge):
            query, k, tag = self.output.popleft()
            self.beat_edges.setdefault(query, []).append(edge)
            self.beats.append((edge, query, k))
            if k == WINDOW_ROWS - 1:
                self.done_edge[query] = edge

        # Merge the heads of the row buffers
        heads_present = all(buffer and buffer[0][2] <= edge - 1 for buffer in self.row_buffers)
        merge = heads_present and self.output_count < OUTPUT_DEPTH
        if merge:
            heads = [buffer.popleft() for buffer in self.row_buffers]
            assert all(head[:2] == heads[0][:2] for head in heads), heads
            tag, k, _ = heads[0]
            self.output.append((self.tag_query[tag], k, tag))
            if k == WINDOW_ROWS - 1:
                self.release_pending = 1

        # Lanes
        for level, lane in enumerate(self.lanes):
            sent = lane.step(edge, merge)
            if sent is not None:
                self.row_buffers[level].append((sent[0], sent[1], edge + 1))
                assert len(self.row_buffers[level]) <= ROW_DEPTH

        # Returned rows reach the lane input registers
        for level, tag, row in self.return_events.pop(edge, ()):
            self.lanes[level].arrival[tag][row] = edge

        # Grants from the window state after the previous edge
        for entry, level, row in self.schedule(edge):
            entry.pending[level].remove(row)
            self.grants.setdefault(entry.query, []).append((edge, level, row))
            self.return_events.setdefault(edge + GRANT_TO_LANE, []).append((level, entry.tag, row))

        # Write one request into a free entry
        entries_before = len(self.window)
        self.occupancy.append(entries_before)
        self.window = [entry for entry in self.window if not entry.done()]
        if self.request_register is not None:
            self.request_buffer.append(self.request_register)
            assert len(self.request_buffer) <= REQ_DEPTH + 1
        entered = False
        if self.request_buffer and entries_before < self.depth:
            tag, query = self.request_buffer.popleft()
            self.window.append(Entry(tag, query, self.requests[query], self.mapping))
            self.entry_edge[query] = edge
            entered = True

        # Gather request register
        self.request_register = self.stage3
        self.stage3 = self.stage2

        # Query unit
        issued = False
        popped = False
        self.stage2 = None
        if self.query_buffer:
            packet_index = self.query_buffer[0]
            if is_configuration(self.packets[packet_index]):
                self.query_buffer.popleft()
                popped = True
            elif self.tags_in_use < TAGS and self.req.available():
                self.query_buffer.popleft()
                popped = True
                issued = True
                tag = self.allocate_pointer
                self.allocate_pointer = (self.allocate_pointer + 1) % TAGS
                self.tag_query[tag] = packet_index
                self.issue_edge[packet_index] = edge
                self.stage2 = (tag, packet_index)
        self.tags_in_use += int(issued) - released
        self.req.step(issued, entered)

        # Ingress forwards the input register or the skid head
        forwarded = None
        if self.send_input:
            forwarded = self.input_packet
        elif self.send_skid:
            forwarded = self.ingress.popleft()
        if not self.send_input and self.input_packet is not None:
            self.ingress.append(self.input_packet)
            assert len(self.ingress) <= INGRESS_DEPTH
        if forwarded is not None:
            self.query_buffer.append(forwarded)
            assert len(self.query_buffer) <= FWD_QUERY_DEPTH
        self.fwd.step(forwarded is not None, popped)
        self.send_input = not self.ingress and self.fwd.count > 0 and self.query_ready
        self.send_skid = bool(self.ingress) and self.fwd.count > 0

        # Query port
        self.input_packet = None
        if (self.query_ready and self.next_packet < len(self.packets)
                and self.offer_edges[self.next_packet] <= edge
                and self.last_accept + 1 + self.gaps[self.next_packet] <= edge):
            self.accept_edge[self.next_packet] = edge
            self.last_accept = edge
            self.input_packet = self.next_packet
            self.next_packet += 1
        self.query_ready = len(self.ingress) + int(self.query_ready) <= 1
        self.output_count = len(self.output)

    def run(self, limit=None):
        queries = len(self.requests)
        limit = limit or 200 + 60 * len(self.packets)
        while len(self.done_edge) < queries:
            self.step()
            assert self.edge < limit, f"no progress by edge {self.edge}"
        return self


def run_packets(depth, packets, **options):
    return Engine(depth, packets, **options).run()
