# ============================================================================
# bpe_model.py
# Reference model of the tile and of bpe_top
# ============================================================================

import re
from pathlib import Path

from bpe_arith import (
    BF16_MINUS_ONE,
    BF16_ONE,
    BF16_SIGN,
    ModelError,
    beat_elements,
    beat_from_elements,
    fp32_mul,
    lane_row,
    to_bf16,
    two_term,
)

# ============================================================================
# Parameters
# ============================================================================

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "bpe_pkg.sv"

TILES     = 8
ELEMENTS  = 4
DEPTH     = 256
STATISTICS_GROUPS = 32

MODE_MATRIX     = 0
MODE_SOFTMAX    = 1
MODE_LAYER_NORM = 2

DEST_DATA       = 0
DEST_WEIGHT     = 1
DEST_SAVED      = 2
DEST_STATISTICS = 3

ONES_BEAT = beat_from_elements([BF16_ONE] * ELEMENTS)


def read_lanes(path=PACKAGE_PATH):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ModelError("no 'localparam int LANES' in %s" % path)
    return int(match.group(1))


# ============================================================================
# Elementwise formulas
# ============================================================================

def softmax_constant(s, scale):
    return fp32_mul(scale, s)


def softmax_element(g, p, scale, c1):
    u = two_term(g, scale, BF16_MINUS_ONE, c1, "fp32")
    return two_term(p, u, 0, 0, "bf16")


def layer_norm_constants(a, b, r, inverse_length):
    k = fp32_mul(r, inverse_length)
    return fp32_mul(k, a), fp32_mul(k, b)


def layer_norm_element(g, x, r, c1, c2):
    v = two_term(g, r, BF16_MINUS_ONE, c1, "fp32")
    return two_term(BF16_ONE, v, x ^ BF16_SIGN, c2, "bf16")


# ============================================================================
# Tile
# ============================================================================

class TileModel:
    """One tile at its ports, one west beat at a time, holds ignored."""

    def __init__(self, lanes=None):
        self.lanes = read_lanes() if lanes is None else lanes
        self.reset()

    def reset(self):
        self.row_mode = None
        self.row_beats = []
        self.constants_mode = None
        self.constants = None

    def west_beat(self, grad_data, grad_last, grad_pass, grad_mode,
                  opnd_data=0, opnd_scale=0, wt_data=0):
        """Consume one beat. Returns the result beats (res_data, res_keep, res_last)."""
        if grad_mode not in (MODE_MATRIX, MODE_SOFTMAX, MODE_LAYER_NORM):
            raise ModelError("grad_mode %d on a valid beat" % grad_mode)

        if grad_pass == 1:
            return [self.pass_two_beat(grad_data, grad_last, grad_mode, opnd_data)]

        # pass 1 and matrix rows
        if self.row_beats and grad_mode != self.row_mode:
            raise ModelError("grad_mode changed inside a row")
        self.row_mode = grad_mode
        self.row_beats.append((grad_data, opnd_data, wt_data))
        if not grad_last:
            return []

        beats = self.row_beats
        self.row_beats = []
        g_beats = [beat[0] for beat in beats]
        operand_beats = [beat[1] for beat in beats]
        last_wt = beats[-1][2]

        # matrix result
        if grad_mode == MODE_MATRIX:
            lane_weights = [[(beat[2] >> (64 * lane)) & (2**64 - 1) for beat in beats]
                            for lane in range(self.lanes)]
            return [matrix_row(g_beats, lane_weights, self.lanes)]

        # constants latched with the last pass-1 beat
        scale = last_wt & 0xFFFFFFFF
        inverse_length = (last_wt >> 32) & 0xFFFFFFFF
        r = opnd_scale
        if grad_mode == MODE_SOFTMAX:
            s = lane_row(g_beats, operand_beats)
            self.constants = (scale, softmax_constant(s, scale))
        else:
            a = lane_row(g_beats, [ONES_BEAT] * len(g_beats))
            b = lane_row(g_beats, operand_beats)
            self.constants = (r,) + layer_norm_constants(a, b, r, inverse_length)
        self.constants_mode = grad_mode
        return []

    def pass_two_beat(self, grad_data, grad_last, grad_mode, opnd_data):
        if grad_mode == MODE_MATRIX:
            raise ModelError("pass-2 beat in matrix mode")
        if self.row_beats:
            raise ModelError("pass-2 beat inside a pass-1 row")
        if self.constants_mode != grad_mode:
            raise ModelError("pass-2 beat without a pass-1 row of the same mode")

        results = []
        for g, operand in zip(beat_elements(grad_data), beat_elements(opnd_data)):
            if grad_mode == MODE_SOFTMAX:
                scale, c1 = self.constants
                results.append(softmax_element(g, operand, scale, c1))
            else:
                r, c1, c2 = self.constants
                results.append(layer_norm_element(g, operand, r, c1, c2))
        return (beat_from_elements(results), 0xF, 1 if grad_last else 0)


# ============================================================================
# Tile rows
# ============================================================================

def matrix_row(g_beats, w_beats_per_lane, lanes=None):
    """Result beat of a matrix row. w_beats_per_lane[l][j] is lane l's beat j."""
    lanes = len(w_beats_per_lane) if lanes is None else lanes
    data = 0
    for lane in range(lanes):
        data |= to_bf16(lane_row(g_beats, w_beats_per_lane[lane])) << (16 * lane)
    return (data, (1 << lanes) - 1, 1)


def two_pass_row(mode, g_beats, operand_beats, scale, inverse_length, r,
                 pass_two_g_beats=None, pass_two_operand_beats=None):
    tile = TileModel()
    wt_data = (inverse_length << 32) | scale
    pass_two_g_beats = g_beats if pass_two_g_beats is None else pass_two_g_beats
    if pass_two_operand_beats is None:
        pass_two_operand_beats = operand_beats
    last = len(g_beats) - 1

    # pass 1
    for j, (g, operand) in enumerate(zip(g_beats, operand_beats)):
        tile.west_beat(g, j == last, 0, mode, operand, r, wt_data)

    # pass 2
    results = []
    last = len(pass_two_g_beats) - 1
    for j, (g, operand) in enumerate(zip(pass_two_g_beats, pass_two_operand_beats)):
        results += tile.west_beat(g, j == last, 1, mode, operand, r, wt_data)
    return results


def softmax_rows(g_beats, p_beats, S, INVN, pass_two_g_beats=None, pass_two_p_beats=None):
    return two_pass_row(MODE_SOFTMAX, g_beats, p_beats, S, INVN, 0,
                        pass_two_g_beats, pass_two_p_beats)


def layer_norm_rows(g_beats, x_beats, r, S, INVN, pass_two_g_beats=None, pass_two_x_beats=None):
    return two_pass_row(MODE_LAYER_NORM, g_beats, x_beats, S, INVN, r,
                        pass_two_g_beats, pass_two_x_beats)


# ============================================================================
# Top
# ============================================================================

ADDRESS_ID        = 0x00
ADDRESS_MODE      = 0x01
ADDRESS_ROW_LEN   = 0x02
ADDRESS_SCALE     = 0x03
ADDRESS_INV_LEN   = 0x04
ADDRESS_CONTROL   = 0x05
ADDRESS_STATUS    = 0x06
ADDRESS_SIGNATURE = 0x07

ID_BASE = 0x42504500

STATUS_BUSY       = 1 << 0
STATUS_REFUSED    = 1 << 1
STATUS_FULL       = 1 << 2
STATUS_CORE_RESET = 1 << 3

RESET_ROW_LEN = 4
RESET_SCALE   = 0x3F800000
RESET_INV_LEN = 0x3E800000

MASK_32 = 0xFFFFFFFF
MASK_64 = 0xFFFFFFFFFFFFFFFF


def slice_64(word, index):
    return (word >> (64 * index)) & MASK_64


def output_keep(res_keep):
    keep = 0
    for i in range(ELEMENTS):
        if (res_keep >> i) & 1:
            keep |= 0b11 << (2 * i)
    return keep


class TopModel:
    """bpe_top at the transaction level, in stream order.

    Register accesses happen between stream beats. Memories start unwritten
    and a read of an unwritten word that reaches a result raises ModelError.
    """

    def __init__(self, lanes=None):
        self.lanes = read_lanes() if lanes is None else lanes
        self.weight = [[None] * DEPTH for _ in range(self.lanes)]
        self.saved = [[None] * DEPTH for _ in range(TILES)]
        self.statistics = [None] * DEPTH
        self.reset_core()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def reset_core(self):
        """Core reset alone. Memories are kept, a partly received group is lost."""
        self.mode = MODE_MATRIX
        self.row_length = RESET_ROW_LEN
        self.scale = RESET_SCALE
        self.inverse_length = RESET_INV_LEN
        self.exercise = 0
        self.refused = 0
        self.signature = 0
        self.core_reset = 1

        self.weight_address = 0
        self.saved_address = 0
        self.statistics_address = 0
        self.statistics_load_open = False

        self.row_index = 0
        self.restart = False
        self.holding = [None] * TILES
        self.tiles = [TileModel(self.lanes) for _ in range(TILES)]
        self.group = None

    def reset_reg(self):
        """Register reset alone. The core keeps its registers and its traffic."""
        return None

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    @property
    def busy(self):
        return self.group is not None

    def status(self):
        # full between beats, except in an open load that emptied them
        full = 0 if self.statistics_load_open and not self.restart else 1
        return ((1 if self.busy else 0)
                | (self.refused << 1)
                | (full << 2)
                | (self.core_reset << 3))

    def reg_read(self, address):
        values = {
            ADDRESS_ID:        ID_BASE + self.lanes,
            ADDRESS_MODE:      self.mode,
            ADDRESS_ROW_LEN:   self.row_length,
            ADDRESS_SCALE:     self.scale,
            ADDRESS_INV_LEN:   self.inverse_length,
            ADDRESS_CONTROL:   self.exercise,
            ADDRESS_STATUS:    self.status(),
            ADDRESS_SIGNATURE: self.signature,
        }
        return values.get(address & 0x3F, 0)

    def reg_write(self, address, data):
        """Perform one write. Returns False when the write is refused."""
        address &= 0x3F
        data &= MASK_32

        # always performed
        if address == ADDRESS_STATUS:
            if data & STATUS_REFUSED:
                self.refused = 0
            if data & STATUS_CORE_RESET:
                self.core_reset = 0
            return True
        if address not in (ADDRESS_MODE, ADDRESS_ROW_LEN, ADDRESS_SCALE,
                           ADDRESS_INV_LEN, ADDRESS_CONTROL, ADDRESS_SIGNATURE):
            return True

        # value checks
        accepted = not self.busy
        if address == ADDRESS_MODE and (data & 0x3) == 3:
            accepted = False
        if address == ADDRESS_ROW_LEN:
            length = data & 0x7FF
            if length < 4 or length > 1024 or length % 4 != 0:
                accepted = False
        if not accepted:
            self.refused = 1
            return False

        # update
        if address == ADDRESS_MODE:
            self.mode = data & 0x3
        elif address == ADDRESS_ROW_LEN:
            self.row_length = data & 0x7FF
        elif address == ADDRESS_SCALE:
            self.scale = data
        elif address == ADDRESS_INV_LEN:
            self.inverse_length = data
        elif address == ADDRESS_CONTROL:
            self.exercise = data & 1
        else:
            self.signature = 0
        return True

    # ------------------------------------------------------------------------
    # Input stream
    # ------------------------------------------------------------------------

    def stream_beat(self, tdata, tdest, tlast):
        """Accept one input beat. Returns the output beats (tdata, tkeep, tlast) it completes."""
        if tdest == DEST_WEIGHT:
            for lane in range(self.lanes):
                self.weight[lane][self.weight_address] = slice_64(tdata, lane)
            self.weight_address = 0 if tlast else (self.weight_address + 1) % DEPTH
            return []

        if tdest == DEST_SAVED:
            for tile in range(TILES):
                self.saved[tile][self.saved_address] = slice_64(tdata, tile)
            self.saved_address = 0 if tlast else (self.saved_address + 1) % DEPTH
            return []

        if tdest == DEST_STATISTICS:
            self.statistics[self.statistics_address] = tdata & MASK_32
            self.statistics_address = 0 if tlast else (self.statistics_address + 1) % DEPTH
            self.row_index = 0
            self.statistics_load_open = not tlast

            # A layer-norm pass 1 that has sent a beat keeps the words it started
            # with, and its end starts the next group from q = 0.
            if self.pass_one_open():
                self.restart = True
            else:
                self.holding = [None] * TILES
            return []

        if tdest != DEST_DATA:
            raise ModelError("tdest %r" % (tdest,))
        return self.data_beat(tdata)

    # ------------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------------

    def start_group(self):
        beats_per_row = self.row_length // ELEMENTS
        passes = 1 if self.mode == MODE_MATRIX else 2
        self.group = {
            "mode":           self.mode,
            "beats_per_row":  beats_per_row,
            "beats":          passes * beats_per_row,
            "beat":           0,
            "exercise":       self.exercise,
            "wt_data":        (self.inverse_length << 32) | self.scale,
        }

    def pass_one_open(self):
        group = self.group
        return (group is not None and group["mode"] == MODE_LAYER_NORM
                and 0 < group["beat"] < group["beats_per_row"])

    def read(self, memory, address, name):
        word = memory[address]
        if word is None:
            raise ModelError("read of unwritten %s memory word %d" % (name, address))
        return word

    def fill_holding(self):
        for tile in range(TILES):
            self.holding[tile] = self.read(self.statistics, 8 * self.row_index + tile, "statistics")

    def data_beat(self, tdata):
        if self.group is None:
            self.start_group()
        group = self.group
        mode = group["mode"]
        beats_per_row = group["beats_per_row"]
        index = group["beat"]
        if mode == MODE_LAYER_NORM and self.statistics_load_open:
            raise ModelError("layer-norm beat inside an open statistics load")
        grad_pass = 0 if index < beats_per_row else 1
        j = index % beats_per_row
        grad_last = 1 if j == beats_per_row - 1 else 0

        # tile inputs
        if mode == MODE_MATRIX:
            wt_data = 0
            for lane in range(self.lanes):
                wt_data |= self.read(self.weight[lane], j, "weight") << (64 * lane)
            if group["exercise"]:
                self.fold_signature(j)
        else:
            wt_data = group["wt_data"]
            if mode == MODE_LAYER_NORM and index == 0:
                self.fill_holding()

        # issue to every tile
        results = []
        for tile in range(TILES):
            opnd_data = 0
            opnd_scale = 0
            if mode != MODE_MATRIX:
                opnd_data = self.read(self.saved[tile], j, "saved")
            if mode == MODE_LAYER_NORM:
                opnd_scale = self.holding[tile]
            results.append(self.tiles[tile].west_beat(
                slice_64(tdata, tile), grad_last, grad_pass, mode,
                opnd_data, opnd_scale, wt_data))

        # row statistics index after a layer-norm pass 1
        if mode == MODE_LAYER_NORM and index == beats_per_row - 1:
            self.row_index = 0 if self.restart else (self.row_index + 1) % STATISTICS_GROUPS
            self.restart = False
            self.holding = [None] * TILES

        group["beat"] += 1
        if group["beat"] == group["beats"]:
            self.group = None
        return self.collect(results)

    def fold_signature(self, j):
        fold = self.read(self.statistics, j, "statistics")
        for tile in range(TILES):
            word = self.read(self.saved[tile], j, "saved")
            fold ^= (word >> 32) ^ (word & MASK_32)
        rotated = ((self.signature << 1) | (self.signature >> 31)) & MASK_32
        self.signature = rotated ^ fold

    def collect(self, results):
        """Output beats from the eight tiles' result beats, in lockstep."""
        counts = set(len(result) for result in results)
        if len(counts) != 1:
            raise ModelError("tiles out of lockstep")
        beats = []
        for k in range(counts.pop()):
            tdata = 0
            tkeep = 0
            lasts = set()
            for tile, result in enumerate(results):
                res_data, res_keep, res_last = result[k]
                tdata |= res_data << (64 * tile)
                tkeep |= output_keep(res_keep) << (8 * tile)
                lasts.add(res_last)
            if len(lasts) != 1:
                raise ModelError("tiles disagree on res_last")
            beats.append((tdata, tkeep, lasts.pop()))
        return beats
