ID_VALUE = 0x5252_4930

REG_ID = 0x000
REG_SLOTS = 0x004
REG_STATUS = 0x008
REG_CORR_COUNT = 0x00C
REG_UNCORR_COUNT = 0x010
REG_PROTO_COUNT = 0x014
REG_CREDIT = (0x018, 0x01C, 0x020, 0x024)

STATUS_PROTO = 0x1
STATUS_CREDIT_OVF = 0x2
STATUS_UNCORR = 0x4

BEAT_CORRECTED = 0b01
BEAT_UNCORRECTABLE = 0b10

LEGAL_SLOTS = (24, 28, 32)
CREDIT_MAX = 31
COUNTER_MAX = 0xFFFF
WORD_MASK = (1 << 64) - 1
RESET_EDGES = 4
RELEASE_SPACING = 4

INPUT_PORTS = (
    {"ctrl_rst_n", "fab_rst_n"}
    | {f"dfi_pc{p}_{field}" for p in range(2) for field in ("valid", "data", "tag", "sector")}
    | {f"req{r}_credit" for r in range(4)}
)


# sec-ded (72,64) hsiao code
def hsiao_columns():
    weight_three = [value for value in range(256) if bin(value).count("1") == 3]
    weight_five = [value for value in range(256) if bin(value).count("1") == 5]
    return weight_three + weight_five[:8]


def encode_table(columns):
    table = []
    for byte in range(8):
        row = []
        for value in range(256):
            check = 0
            for bit in range(8):
                if value >> bit & 1:
                    check ^= columns[8 * byte + bit]
            row.append(check)
        table.append(row)
    return table


HSIAO_COLUMNS = hsiao_columns()
SYNDROME_TO_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}
ENCODE_TABLE = encode_table(HSIAO_COLUMNS)


def secded_encode(word):
    check = 0
    for byte in range(8):
        check ^= ENCODE_TABLE[byte][word >> 8 * byte & 0xFF]
    return check


def secded_decode(word, check):
    syndrome = check ^ secded_encode(word)
    if syndrome == 0:
        return word, False, False
    if syndrome in SYNDROME_TO_BIT:
        return word ^ (1 << SYNDROME_TO_BIT[syndrome]), True, False
    if bin(syndrome).count("1") == 1:
        return word, True, False
    return word, False, True


def status_word(slot, sector):
    low = sector << 5 | slot
    return (bin(low).count("1") & 1) << 7 | low


def split_words(data):
    return [data >> 64 * k & WORD_MASK for k in range(4)]


def rotate(requests, start):
    for offset in range(len(requests)):
        index = (start + offset) % len(requests)
        if requests[index]:
            return index
    return None


class Bank:
    def __init__(self, slots):
        self.slots = slots
        self.rows = [[[0] * 5 for _ in range(64)] for _ in range(2)]
        self.reset()

    def reset(self):
        self.entry = [None, None]
        self.mask = [0] * self.slots
        self.ready = [False] * self.slots
        self.busy = [False] * 4
        self.staged_slot = [0] * 4
        self.next_requester = 0
        self.next_slot = [0] * 4
        self.reading = None
        self.sram_out = None
        self.column_out = None
        self.beat = None
        self.ev_corr = False
        self.ev_uncorr = False
        self.ev_dup = 0
        self.free_entry = 0
        self.rel_pending = 0
        self.next_release = 0
        self.release_wait = 0
        self.rel_slot = None

    def inject(self, column, row, macro, bitmask):
        self.rows[column][row][macro] ^= bitmask & WORD_MASK

    def pick(self):
        eligible = [not self.busy[r] and any(self.ready[s] for s in range(r, self.slots, 4)) for r in range(4)]
        requester = rotate(eligible, self.next_requester)
        if requester is None:
            return None
        owned = list(range(requester, self.slots, 4))
        index = rotate([self.ready[s] for s in owned], self.next_slot[requester])
        self.next_requester = (requester + 1) % 4
        self.next_slot[requester] = (index + 1) % len(owned)
        return requester, owned[index]

    def clock(self, spine, stg_free):
        mask = list(self.mask)
        ready = list(self.ready)
        busy = list(self.busy)

        # slot release
        rel_slot = None
        rel_pending = self.rel_pending
        release_wait = max(0, self.release_wait - 1)
        requester = None if self.release_wait else rotate([rel_pending >> r & 1 for r in range(4)], self.next_release)
        if requester is not None:
            rel_slot = self.staged_slot[requester]
            assert self.mask[rel_slot] == 0xF
            mask[rel_slot] = 0
            busy[requester] = False
            rel_pending &= ~(1 << requester)
            self.next_release = (requester + 1) % 4
            release_wait = RELEASE_SPACING - 1

        # arrival masks
        dup = 0
        writes = []
        for p, sector_in in enumerate(self.entry):
            if sector_in is None:
                continue
            slot, sector, row = sector_in
            if self.mask[slot] >> sector & 1:
                dup |= 1 << p
                continue
            mask[slot] |= 1 << sector
            writes.append((p, slot << 1 | sector & 1, row))
        for p, address, row in writes:
            slot = address >> 1
            if mask[slot] == 0xF:
                ready[slot] = True

        # read scheduler
        read = self.reading
        if read is None:
            picked = self.pick()
            if picked is not None:
                requester, slot = picked
                ready[slot] = False
                busy[requester] = True
                self.staged_slot[requester] = slot
                read = (slot, 0)
        self.reading = None if read is None or read[1] == 3 else (read[0], read[1] + 1)

        # sram read before this edge's writes
        sram_out = None
        if read is not None:
            slot, beat = read
            column = beat >> 1
            address = slot << 1 | beat & 1
            assert all((p, a) != (column, address) for p, a, _ in writes), "read and write of one row"
            sram_out = (slot, beat, list(self.rows[column][address]))
        for p, address, row in writes:
            self.rows[p][address] = row

        # sec-ded check and beat register
        self.beat = None
        self.ev_corr = False
        self.ev_uncorr = False
        if self.column_out is not None:
            self.beat = self.check(*self.column_out)
            self.ev_corr = self.beat[3] == BEAT_CORRECTED
            self.ev_uncorr = self.beat[3] == BEAT_UNCORRECTABLE

        # pipeline registers
        self.column_out = self.sram_out
        self.sram_out = sram_out
        self.entry = spine
        self.mask = mask
        self.ready = ready
        self.busy = busy
        self.ev_dup = dup
        self.rel_slot = rel_slot
        self.rel_pending = rel_pending | self.free_entry
        self.free_entry = stg_free
        self.release_wait = release_wait

    def check(self, slot, beat, row):
        # an uncorrectable beat leaves as it was read, so a single-bit fix in another word is not applied
        corrected = False
        uncorrectable = (row[4] >> 32 & 0xFF) != status_word(slot, beat)
        data = 0
        for k in range(4):
            word, fixed, failed = secded_decode(row[k], row[4] >> 8 * k & 0xFF)
            corrected |= fixed
            uncorrectable |= failed
            data |= word << 64 * k
        if uncorrectable:
            raw = sum(row[k] << 64 * k for k in range(4))
            return slot, beat, raw, BEAT_UNCORRECTABLE
        return slot, beat, data, BEAT_CORRECTED if corrected else 0


class StagingLine:
    def __init__(self):
        self.slot = 0
        self.beats = [None] * 4
        self.started = False


class Repack:
    def __init__(self, a1):
        self.a1 = a1
        self.reset()

    def reset(self):
        self.entry = [None] * 4
        self.lines = [[StagingLine() for _ in range(4)] for _ in range(4)]
        self.credit_pin = [0] * 4
        self.credit = [0] * 4
        self.overflow = False
        self.cursor = [None] * 4
        self.select = [None] * 4
        self.next_bank = [0] * 4
        self.port = [None] * 4
        self.stg_free = [0] * 4

    def clock(self, bank_beats, credit_pins):
        # port output registers
        port = [None] * 4
        stg_free = [0] * 4
        for r, selected in enumerate(self.select):
            if selected is None:
                continue
            b, k = selected
            line = self.lines[b][r]
            data, status = line.beats[k]
            port[r] = (line.slot << 2 | b, k, data, status)
            if k == 3:
                self.lines[b][r] = StagingLine()
                stg_free[b] |= 1 << r

        # allocator
        select = [None] * 4
        for r in range(4):
            credit = self.credit[r]
            if self.cursor[r] is None:
                waiting = [self.lines[b][r].beats[0] is not None and not self.lines[b][r].started for b in range(4)]
                b = rotate(waiting, self.next_bank[r])
                if b is None or credit < (4 if self.a1 else 1):
                    continue
                self.lines[b][r].started = True
                self.next_bank[r] = (b + 1) % 4
                select[r] = (b, 0)
            else:
                b, k = self.cursor[r]
                if credit == 0 or self.lines[b][r].beats[k] is None:
                    continue
                select[r] = (b, k)
            k = select[r][1]
            self.cursor[r] = (b, k + 1) if k < 3 else None

        # credit counters
        overflow = False
        for r in range(4):
            value = self.credit[r] + self.credit_pin[r] - (select[r] is not None)
            if value > CREDIT_MAX:
                value = CREDIT_MAX
                overflow = True
            self.credit[r] = value

        # staging write
        for b, beat in enumerate(self.entry):
            if beat is None:
                continue
            slot, k, data, status = beat
            line = self.lines[b][slot & 3]
            assert line.beats[k] is None, "staging beat overwritten"
            line.slot = slot
            line.beats[k] = (data, status)

        self.entry = list(bank_beats)
        self.credit_pin = list(credit_pins)
        self.overflow = overflow
        self.select = select
        self.port = port
        self.stg_free = stg_free


class RriModel:
    def __init__(self, slots=32, a1=False):
        if slots not in LEGAL_SLOTS:
            raise ValueError(f"slots must be one of {LEGAL_SLOTS}")
        self.slots = slots
        self.a1 = a1
        self.banks = [Bank(slots) for _ in range(4)]
        self.repack = Repack(a1)
        self.reset_pipe = [False] * RESET_EDGES
        self.pending_write = None
        self.reset()

    def reset(self):
        for bank in self.banks:
            bank.reset()
        self.repack.reset()
        self.capture = [None, None]
        self.spine = [None, None]
        self.drops = 0
        self.events = (0, 0, 0, False)
        self.event_history = []
        self.hold = [None] * 4
        self.next_merge = 0
        self.rel_tag = None
        self.status = 0
        self.counters = {REG_CORR_COUNT: 0, REG_UNCORR_COUNT: 0, REG_PROTO_COUNT: 0}

    def step(self, inputs):
        unknown = set(inputs) - INPUT_PORTS
        if unknown:
            raise KeyError(f"unknown inputs {sorted(unknown)}")

        # four-edge reset pipeline
        in_reset = self.reset_pipe[-1]
        self.reset_pipe = [not inputs.get("ctrl_rst_n", 1)] + self.reset_pipe[:-1]
        if in_reset:
            self.reset()
            self.pending_write = None
            return self.outputs()

        # values before the edge
        spine = self.spine
        stg_free = self.repack.stg_free
        bank_beats = [bank.beat for bank in self.banks]
        bank_releases = [bank.rel_slot for bank in self.banks]
        events = (
            sum(bank.ev_corr for bank in self.banks),
            sum(bank.ev_uncorr for bank in self.banks),
            sum(bin(bank.ev_dup).count("1") for bank in self.banks),
            self.repack.overflow,
        )

        for b, bank in enumerate(self.banks):
            bank.clock([sector[1:] if sector and sector[0] == b else None for sector in spine], stg_free[b])
        self.repack.clock(bank_beats, [int(inputs.get(f"req{r}_credit", 0)) for r in range(4)])
        self.clock_registers()
        self.events = events
        self.clock_release(bank_releases)
        self.clock_input(inputs)
        return self.outputs()

    def clock_input(self, inputs):
        # protocol check, encode and spine launch
        drops = 0
        spine = [None, None]
        for p, captured in enumerate(self.capture):
            if captured is None:
                continue
            tag, sector, data = captured
            slot = tag >> 2
            if sector >> 1 != p or slot >= self.slots:
                drops += 1
                continue
            words = split_words(data)
            check = 0
            for k, word in enumerate(words):
                check |= secded_encode(word) << 8 * k
            spine[p] = (tag & 3, slot, sector, words + [status_word(slot, sector) << 32 | check])
        self.spine = spine
        self.drops = drops

        # dfi capture
        self.capture = [None, None]
        for p in range(2):
            if inputs.get(f"dfi_pc{p}_valid", 0):
                self.capture[p] = (
                    inputs.get(f"dfi_pc{p}_tag", 0) & 0x7F,
                    inputs.get(f"dfi_pc{p}_sector", 0) & 0x3,
                    inputs.get(f"dfi_pc{p}_data", 0) & ((1 << 256) - 1),
                )

    def clock_registers(self):
        # the top registers bank and repack events twice before counting, and its own drops three times.
        # the A1 uncorrectable flag takes the bank events after the first register.
        self.event_history = [(self.events, self.drops)] + self.event_history[:2]
        corr, uncorr = self.event_history[-1][0][0:2]
        uncorr_event = self.event_history[1][0][1] if len(self.event_history) > 1 else 0
        proto = self.event_history[1][0][2] if len(self.event_history) > 1 else 0
        overflow = self.event_history[1][0][3] if len(self.event_history) > 1 else False
        proto += self.event_history[-1][1] if len(self.event_history) > 2 else 0
        if len(self.event_history) < 3:
            corr, uncorr = 0, 0
        write = self.pending_write
        self.pending_write = None

        # status, set wins over clear
        set_bits = STATUS_PROTO if proto else 0
        set_bits |= STATUS_CREDIT_OVF if overflow else 0
        set_bits |= STATUS_UNCORR if self.a1 and uncorr_event else 0
        clear = write[1] & 0x7 if write and write[0] == REG_STATUS else 0
        self.status = self.status & ~clear | set_bits

        # counters, a write wins over the increment
        for offset, count in ((REG_CORR_COUNT, corr), (REG_UNCORR_COUNT, uncorr), (REG_PROTO_COUNT, proto)):
            if write and write[0] == offset:
                self.counters[offset] = write[1] & 0xFFFF
            else:
                self.counters[offset] = min(COUNTER_MAX, self.counters[offset] + count)

    def clock_release(self, bank_releases):
        hold = list(self.hold)
        send = rotate([slot is not None for slot in hold], self.next_merge)
        self.rel_tag = None
        if send is not None:
            self.rel_tag = hold[send] << 2 | send
            hold[send] = None
            self.next_merge = (send + 1) % 4
        for b, slot in enumerate(bank_releases):
            if slot is not None:
                assert hold[b] is None, "release holding register overrun"
                hold[b] = slot
        self.hold = hold

    def outputs(self):
        outputs = {}
        for r, beat in enumerate(self.repack.port):
            tag, sector, data, status = beat or (0, 0, 0, 0)
            outputs[f"req{r}_valid"] = int(beat is not None)
            outputs[f"req{r}_data"] = data
            outputs[f"req{r}_tag"] = tag
            outputs[f"req{r}_sector"] = sector
            outputs[f"req{r}_status"] = status
        outputs["rel_valid"] = int(self.rel_tag is not None)
        outputs["rel_tag"] = self.rel_tag or 0
        return outputs

    def read_reg(self, offset):
        if offset & 0x3:
            raise ValueError("word access only")
        offset &= 0xFFF
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_SLOTS:
            return self.slots
        if offset == REG_STATUS:
            return self.status
        if offset in self.counters:
            return self.counters[offset]
        if offset in REG_CREDIT:
            return self.repack.credit[REG_CREDIT.index(offset)]
        return 0

    def write_reg(self, offset, value):
        # the write takes effect at the next step, with that cycle's events
        if offset & 0x3:
            raise ValueError("word access only")
        if self.pending_write is not None:
            raise RuntimeError("one register access per cycle")
        self.pending_write = (offset & 0xFFF, value & 0xFFFF_FFFF)

    def inject(self, bank, column, row, macro, bitmask):
        self.banks[bank].inject(column, row, macro, bitmask)
