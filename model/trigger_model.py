"""Trigger summary reference model."""

MASK32 = 0xFFFFFFFF

ETA_COUNT = 48
PHI_COUNT = 64
WORD_COUNT = 192
SUBREGION_COUNT = 192
JET_COUNT = 165
REGION_COUNT = 32
PARTNER_SUM_WORDS = 96
PARTNER_MAGIC = 0xA55A
EVENT_WORDS = 649

# Frame kinds
KIND_CENTRAL = 0
KIND_FULL = 1
KIND_EMPTY = 2
KIND_SPARSE = 3

# Header flag bits
FLAG_STORED = 0
FLAG_SHORT = 1
FLAG_LONG = 2
FLAG_MISSING = 3
FLAG_LATE = 4
FLAG_MISMATCH = 5
FLAG_ENABLE = 6
FLAG_OVERFLOW = 7

# Partner outcomes of a complete event, with their header flags
PARTNER_ON_TIME = 0
PARTNER_MISSING = 1
PARTNER_LATE = 2
PARTNER_MISMATCH = 3
PARTNER_FLAGS = {PARTNER_MISSING: FLAG_MISSING, PARTNER_LATE: FLAG_LATE, PARTNER_MISMATCH: FLAG_MISMATCH}

# Partner receiver: places for waiting sum words (queue, head and vertical sum registers), search length
RECEIVER_PLACES = 34
RECEIVER_QUEUE = 32
SEARCH_CYCLES = 37

# Ring map fields: name, low bit, width, reset value
RING_FIELDS = [
    ("trigger_enable", 0, 1, 0),
    ("count_leader", 1, 1, 0),
    ("busy_level", 2, 3, 2),
    ("partner_wait", 5, 7, 70),
    ("gamma_high", 12, 14, 16383),
    ("gamma_low", 26, 14, 16383),
    ("jet_high", 40, 18, 262143),
    ("jet_low", 58, 18, 262143),
    ("mask", 76, 165, (1 << 165) - 1),
]
RING_BITS = 241


def hash32(value):
    """Mix 32 bits (the bench implements the same function)."""
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def tower(seed, kind, eta, phi):
    """Return one tower sum of a generated frame."""
    if kind == KIND_FULL:
        return 4095
    if kind == KIND_EMPTY:
        return 0
    mixed = hash32(hash32(seed) + phi * ETA_COUNT + eta)
    if kind == KIND_SPARSE:
        value = mixed & 0x7
        hot = ((mixed >> 9) & 0xFF) == 0
    else:
        value = mixed & 0x1FF
        hot = ((mixed >> 9) & 0x1F) == 0
    if hot:
        value = (mixed >> 16) & 0xFFF
    return value


def frame_grid(seed, kind):
    """Return towers as grid[phi][eta]."""
    return [[tower(seed, kind, eta, phi) for eta in range(ETA_COUNT)] for phi in range(PHI_COUNT)]


def grid_to_words(grid):
    """Pack a grid into 192 tower words."""
    words = []
    for k in range(WORD_COUNT):
        phi = k // 3
        eta0 = 16 * (k % 3)
        word = 0
        for lane in range(16):
            word |= grid[phi][eta0 + lane] << (12 * lane)
        words.append(word)
    return words


def words_to_grid(words):
    """Unpack tower words into grid[phi][eta]."""
    grid = [[0] * ETA_COUNT for _ in range(PHI_COUNT)]
    for k, word in enumerate(words):
        phi = k // 3
        eta0 = 16 * (k % 3)
        for lane in range(16):
            grid[phi][eta0 + lane] = (word >> (12 * lane)) & 0xFFF
    return grid


def subregion_sums(grid):
    """Return the 192 subregion sums, s = 12 sp + se."""
    sums = [0] * SUBREGION_COUNT
    for phi in range(PHI_COUNT):
        for eta in range(ETA_COUNT):
            sums[12 * (phi // 4) + eta // 4] += grid[phi][eta]
    return sums


def jet_sums(subregions):
    """Return the 165 jet patch sums, p = 11 jp + je."""
    jets = []
    for jp in range(15):
        for je in range(11):
            total = 0
            for sp in (jp, jp + 1):
                for se in (je, je + 1):
                    total += subregions[12 * sp + se]
            jets.append(total)
    return jets


def gamma_candidates(grid):
    """Return (energy, eta, phi) of the largest gamma patch of each region."""
    best = [None] * REGION_COUNT
    for phi in range(PHI_COUNT - 1):
        for eta in range(ETA_COUNT - 1):
            energy = grid[phi][eta] + grid[phi][eta + 1] + grid[phi + 1][eta] + grid[phi + 1][eta + 1]
            region = 2 * (phi // 4) + eta // 24
            # Keep the first anchor in stream order on a tie
            if best[region] is None or energy > best[region][0]:
                best[region] = (energy, eta, phi)
    return best


def pileup_median(partner_jets, mask):
    """Return the lower median of the enabled partner jets and their count."""
    enabled = sorted(partner_jets[p] for p in range(JET_COUNT) if (mask >> p) & 1)
    count = len(enabled)
    if count == 0:
        return 0, 0
    return enabled[(count - 1) // 2], count


class Config:
    """Register ring image."""

    def __init__(self, **fields):
        for name, _low, _width, reset in RING_FIELDS:
            setattr(self, name, fields.get(name, reset))

    @classmethod
    def from_image(cls, image):
        fields = {}
        for name, low, width, _reset in RING_FIELDS:
            fields[name] = (image >> low) & ((1 << width) - 1)
        return cls(**fields)

    def image(self):
        value = 0
        for name, low, width, _reset in RING_FIELDS:
            value |= (getattr(self, name) & ((1 << width) - 1)) << low
        return value

    def wait_cycles(self):
        return min(self.partner_wait, 70)


class Event:
    """Per-event results of the trigger path."""

    def __init__(self, own_words, partner_subregions, config, partner_status=PARTNER_ON_TIME):
        self.config = config
        self.partner_status = partner_status
        self.words = list(own_words)
        self.grid = words_to_grid(own_words)
        self.subregions = subregion_sums(self.grid)
        self.jets = jet_sums(self.subregions)
        self.candidates = gamma_candidates(self.grid)

        # Take the pileup density from a partner frame that came on time
        if partner_status == PARTNER_ON_TIME and partner_subregions is not None:
            partner_jets = jet_sums(partner_subregions)
            self.median, self.npatches = pileup_median(partner_jets, config.mask)
        else:
            self.median, self.npatches = 0, 0
        gamma_shift = self.median // 16

        # Test every jet patch and candidate
        self.jet_low = [max(j - self.median, 0) >= config.jet_low for j in self.jets]
        self.jet_high = [max(j - self.median, 0) >= config.jet_high for j in self.jets]
        self.gamma_low = [max(c[0] - gamma_shift, 0) >= config.gamma_low for c in self.candidates]
        self.gamma_high = [max(c[0] - gamma_shift, 0) >= config.gamma_high for c in self.candidates]

        # Form the trigger bits
        enable = config.trigger_enable
        self.bits = 0
        self.bits |= (any(self.jet_low) and enable) << 0
        self.bits |= (any(self.jet_high) and enable) << 1
        self.bits |= (any(self.gamma_low) and enable) << 2
        self.bits |= (any(self.gamma_high) and enable) << 3

    def flags(self, stored, long_frame=False, queue_overflow=False):
        """Return the header flags of the complete event."""
        value = int(stored) << FLAG_STORED
        value |= int(long_frame) << FLAG_LONG
        if self.partner_status in PARTNER_FLAGS:
            value |= 1 << PARTNER_FLAGS[self.partner_status]
        value |= self.config.trigger_enable << FLAG_ENABLE
        value |= int(queue_overflow) << FLAG_OVERFLOW
        return value

    def error(self, long_frame=False, queue_overflow=False):
        """Return trg_error of the complete event."""
        return self.partner_status != PARTNER_ON_TIME or long_frame or queue_overflow

    def header_words(self, local_count, pair_count, flags, missing=0, unmatched=0, lost=0, leader=0):
        """Return the two header words; leader is bit 20, from the core's configuration (header_leader)."""
        word0 = (local_count & 0xFFFF) << 48
        word0 |= (pair_count & 0xFFFF) << 32
        word0 |= (flags & 0xFF) << 24
        word0 |= (leader & 1) << 20
        word0 |= (self.bits & 0xF) << 16
        word0 |= min(missing, 255) << 8
        word0 |= min(unmatched, 255)
        word1 = min(lost, 255) << 42
        word1 |= (self.npatches & 0xFF) << 18
        word1 |= self.median & 0x3FFFF
        return [word0, word1]

    def frame_readout(self):
        out = []
        for word in self.words:
            for part in range(3):
                out.append((word >> (64 * part)) & ((1 << 64) - 1))
        return out

    def jet_readout(self):
        out = []
        for j in range(55):
            word = 0
            for slot in range(3):
                p = 3 * j + slot
                field = self.jets[p] | (self.jet_low[p] << 18) | (self.jet_high[p] << 19)
                word |= field << (20 * slot)
            out.append(word)
        return out

    def candidate_readout(self):
        out = []
        for g in range(16):
            word = 0
            for slot in range(2):
                r = 2 * g + slot
                energy, eta, phi = self.candidates[r]
                field = energy | (eta << 14) | (phi << 20)
                field |= (self.gamma_low[r] << 26) | (self.gamma_high[r] << 27)
                word |= field << (32 * slot)
            out.append(word)
        return out

    def readout(self, local_count, pair_count, flags, missing=0, unmatched=0, lost=0, leader=0):
        """Return the readout words of the event."""
        words = self.header_words(local_count, pair_count, flags, missing, unmatched, lost, leader)
        if flags & (1 << FLAG_STORED):
            words += self.frame_readout()
            words += self.jet_readout()
            words += self.candidate_readout()
        return words


def core_config(edge, commits):
    """Return the core's configuration in force at a clock edge.

    commits holds (edge, Config) for each ring transfer committed since the core reset, in order. A transfer
    takes effect after its own edge, so a register loaded at that edge still takes the earlier copy. Before the
    first commit the core has the reset values.
    """
    config = Config()
    for commit_edge, image in commits:
        if commit_edge < edge:
            config = image
    return config


def header_leader(edge, commits):
    """Return bit 20 of a header word 0 that enters the readout output stage at edge."""
    return core_config(edge, commits).count_leader


class OutputStage:
    """Readout output register and skid register.

    At each edge the sequencer may offer one word. A word enters the output register when the register is
    empty or its word moves (ro_ready high), unless the skid register holds an older word, and enters the skid
    register when the output register holds a word and ro_ready is low. A word keeps what it took on entry.
    """

    def __init__(self):
        self.data = None
        self.skid = None

    def edge(self, ready, offer=None):
        """Clock one edge; returns (word moved on the link or None, whether the offered word entered)."""
        moved = self.data if ready else None
        entered = False
        if self.data is None or ready:
            if self.skid is not None:
                self.data, self.skid = self.skid, None
            else:
                self.data = offer
                entered = offer is not None
        elif self.skid is None and offer is not None:
            self.skid = offer
            entered = True
        return moved, entered


def partner_frame(count, subregions):
    """Return the partner link words: header, then 96 sum words."""
    words = [(PARTNER_MAGIC << 16) | (count & 0xFFFF)]
    for w in range(PARTNER_SUM_WORDS):
        words.append(subregions[2 * w] | (subregions[2 * w + 1] << 16))
    return words


def partner_status(paired=True, mismatch=False, ended=0, cut=False, dropped=0, wait=70):
    """Return the partner outcome of a complete event.

    ended is the port cycle of the partner frame's last sum word, or of the header that cut it short, less
    the own frame's last word. A cut frame, or one that lost words to a full receiver queue, counts as
    missing once it ends, unless the wait ran out first.
    """
    if not paired:
        return PARTNER_MISSING
    if mismatch:
        return PARTNER_MISMATCH
    if ended > min(wait, 70):
        return PARTNER_LATE
    if cut or dropped:
        return PARTNER_MISSING
    return PARTNER_ON_TIME


def receive_partner_frames(frames):
    """Run the partner receiver's queue over consecutive paired partner frames.

    frames holds, for each frame in order, the port cycles of its 96 sum words. A word reaches the queue
    two cycles after the port, and the queue passes on one word a cycle. While a median search runs, a word
    of subregion rows 1 to 15 waits, so that the array under search is not written. A search starts when the
    last patch row of a frame that lost no word enters the array, and runs SEARCH_CYCLES cycles. Returns,
    for each frame, the indices of its words dropped because every place was taken, and the cycle at which
    its search started, or None.
    """
    arrivals = {}
    for number, cycles in enumerate(frames):
        for index, cycle in enumerate(cycles):
            arrivals[cycle + 1] = (number, index)
    dropped = [[] for _ in frames]
    started = [None] * len(frames)
    store = []
    head = None
    vertical = None
    position = (0, 0)
    busy_until = -1
    done = False
    last_seen = None
    cycle = min(arrivals)
    while cycle <= max(arrivals) + 2 * SEARCH_CYCLES + RECEIVER_PLACES:
        # Decide the cycle's moves from the registers
        word = arrivals.get(cycle)
        taken = word is not None and len(store) < RECEIVER_QUEUE
        if word is not None and not taken:
            dropped[word[0]].append(word[1])
        advance = vertical is not None and not (vertical[2] != 0 and cycle <= busy_until)
        pop = head is not None and (vertical is None or advance)
        from_store = bool(store) and (pop or head is None)
        last_patch = advance and vertical[2] == 15 and vertical[3] == 5
        if last_patch and done:
            started[vertical[0]] = cycle + 1
            busy_until = cycle + SEARCH_CYCLES

        # A frame's last word marks a search due, unless the frame lost a word
        if last_seen is not None:
            done = not dropped[last_seen]
        elif last_patch:
            done = False
        last_seen = word[0] if taken and word[1] == 95 else None

        # Move the words
        if pop:
            row, slot = (0, 0) if head[1] == 0 else position
            position = (row + 1, 0) if slot == 5 else (row, slot + 1)
            vertical = (head[0], head[1], row, slot)
        elif advance:
            vertical = None
        if from_store:
            head = store.pop(0)
        elif pop or head is None:
            head = word if taken else None
            taken = False
        if taken:
            store.append(word)
        cycle += 1
    return dropped, started


# Memory test: macros 0 to 9 are the frame banks, 10 the jet SRAM, 11 the candidate SRAM
MACROS = 12
MACRO_NAMES = ["u_frame_store.bank[%d].u_sram.u_macro" % number for number in range(10)]
MACRO_NAMES += ["u_result_store.jet.u_macro", "u_result_store.gamma.u_macro"]
FAULT_KINDS = ("stuck0", "stuck1", "bitline", "address")
STATUS_BITS = 111
TEST_RUN_BIT = 111
CONFIG_LOW = 140
IMAGE_BITS = 381


def macro_words(macro):
    return 256 if macro == 11 else 512


def macro_width(macro):
    return 32 if macro == 11 else 64


def background_word(background, address, width):
    """Word written as 0: all zeros, or the checkerboard by address parity."""
    if background == 0:
        word = 0
    else:
        word = 0xAAAAAAAAAAAAAAAA if address % 2 == 0 else 0x5555555555555555
    return word & ((1 << width) - 1)


class Fault:
    """Fault of one macro model, as its plusargs give it."""

    def __init__(self, kind, macro, address=0, bit=0, value=0, other=-1):
        if kind not in FAULT_KINDS:
            raise ValueError("unknown fault kind %s" % kind)
        self.kind = kind
        self.macro = macro
        self.address = address
        self.bit = bit
        self.value = value
        self.other = other

    def key(self):
        return (self.kind, self.macro, self.address, self.bit, self.value,
                self.other if self.kind == "address" else -1)


def faults_from_plusargs(plusargs):
    """Read the faults of a run's plusargs: one for each macro whose instance name holds the macro text."""
    values = {}
    for word in plusargs.split():
        name, _, value = word.lstrip("+").partition("=")
        values[name] = value
    faults = []
    for slot in range(4):
        suffix = "" if slot == 0 else str(slot)
        kind = values.get("sram_fault" + suffix)
        if kind is None:
            continue
        text = values.get("sram_fault_macro" + suffix, "")
        macros = [number for number, name in enumerate(MACRO_NAMES) if text and text in name]
        if not macros:
            raise ValueError("fault macro text %r names no macro" % text)
        for macro in macros:
            faults.append(Fault(kind, macro,
                                int(values.get("sram_fault_address" + suffix, 0)),
                                int(values.get("sram_fault_bit" + suffix, 0)),
                                int(values.get("sram_fault_value" + suffix, 0)),
                                int(values.get("sram_fault_other" + suffix, -1))))
    return faults


class FailingRead:
    """One failing read: operation number from the test's first operation, place and expected XOR read."""

    def __init__(self, operation, macro, address, element, bits):
        self.operation = operation
        self.macro = macro
        self.address = address
        self.element = element
        self.bits = bits

    def key(self):
        return (self.operation, self.macro, self.address, self.element, self.bits)


def march_macro(macro, base, faults):
    """Run March C- under both backgrounds on a model of one faulty macro; returns its failing reads.

    A stuck cell and a stuck bit line change what a read senses; an address fault's writes also reach its other
    word. Every word is written by element 0 before it is read, so the start contents do not matter.
    """
    words = macro_words(macro)
    width = macro_width(macro)
    mask = (1 << width) - 1
    memory = [0] * words
    fails = []

    def write(address, data):
        memory[address] = data
        for fault in faults:
            if fault.kind == "address" and fault.address == address:
                memory[fault.other] = data

    def read(operation, address, element, expected):
        sensed = memory[address]
        for fault in faults:
            stuck = fault.kind == "bitline" and fault.value
            stuck = stuck or (fault.kind == "stuck1" and fault.address == address)
            cleared = fault.kind == "bitline" and not fault.value
            cleared = cleared or (fault.kind == "stuck0" and fault.address == address)
            if stuck:
                sensed |= 1 << fault.bit
            if cleared:
                sensed &= ~(1 << fault.bit)
        difference = (sensed ^ expected) & mask
        if difference:
            fails.append(FailingRead(operation, macro, address, element, difference))

    operation = base
    for background in range(2):
        for element in range(6):
            for step in range(words):
                address = words - 1 - step if element in (3, 4) else step
                zero = background_word(background, address, width)
                one = ~zero & mask
                code = 8 * background + element
                if element == 0:
                    write(address, zero)
                    operation += 1
                elif element in (1, 3):
                    read(operation, address, code, zero)
                    write(address, one)
                    operation += 2
                elif element in (2, 4):
                    read(operation, address, code, one)
                    write(address, zero)
                    operation += 2
                else:
                    read(operation, address, code, zero)
                    operation += 1
    return fails


class MemoryTest:
    """A test of the selected macros: its operation count and failing reads in test order."""

    def __init__(self, select, faults, skip=0):
        self.select = select
        self.skip = skip
        self.fails = []
        base = 0
        for macro in range(MACROS):
            if not (select >> macro) & 1:
                continue
            own = [fault for fault in faults if fault.macro == macro]
            if own:
                self.fails += march_macro(macro, base, own)
            base += 20 * macro_words(macro)
        self.operations = base

    def status(self, counted=None, done=True):
        """Status after the first counted failing reads (all by default), as the ring's bits 110:0."""
        if counted is None:
            counted = len(self.fails)
        value = int(done)
        for fail in self.fails[:counted]:
            value |= 1 << (1 + fail.macro)
        value |= counted << 13
        if counted > self.skip:
            record = self.fails[self.skip]
            value |= 1 << 29
            value |= record.macro << 30
            value |= record.address << 34
            value |= record.element << 43
            value |= record.bits << 47
        return value

    def stopped_status(self, stop_operation):
        """Status of a test stopped before operation stop_operation, with every read before it counted."""
        counted = sum(1 for fail in self.fails if fail.operation < stop_operation)
        return self.status(counted, done=stop_operation >= self.operations)


def status_fields(value):
    """Split a status into its named fields."""
    return {
        "test_done": value & 1,
        "test_fail": (value >> 1) & 0xFFF,
        "test_fail_count": (value >> 13) & 0xFFFF,
        "test_record_valid": (value >> 29) & 1,
        "test_record_macro": (value >> 30) & 0xF,
        "test_record_address": (value >> 34) & 0x1FF,
        "test_record_element": (value >> 43) & 0xF,
        "test_record_bits": (value >> 47) & ((1 << 64) - 1),
    }


def test_image(config, run=0, skip=0, select=(1 << MACROS) - 1):
    """Ring image of a configuration with the memory test's control fields."""
    image = config.image() << CONFIG_LOW
    image |= (select & 0xFFF) << 128
    image |= (skip & 0xFFFF) << 112
    image |= (run & 1) << TEST_RUN_BIT
    return image
