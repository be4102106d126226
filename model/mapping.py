# ====================================================================
# mapping.py
# History memory mapping: regions, slots, banks and rows
# ====================================================================

from operator import mul

from iseo_model import HISTORY_ROWS, requantize, to_signed

BANKS = 8
QUARTERS = 4

FAULTS = {
    "no-quarter-wrap": "tap k reads quarter q - k, without the wrap modulo 4",
    "no-set-parity": "bank 2*quarter, without the set parity",
    "base-without-groups": "region base as the sum of d over earlier layers, without G",
}


class MappingError(Exception):
    pass


class HistoryMap:
    """Region, slot and bank of every layer's input history."""

    def __init__(self, in_channels, couts, dilations, fault=None):
        if fault is not None and fault not in FAULTS:
            raise ValueError(f"unknown fault {fault}")
        self.fault = fault
        self.dilation = list(dilations)
        self.groups = [cin // 4 for cin in [in_channels] + list(couts[:-1])]
        self.bank_set = [index % 2 for index in range(len(self.dilation))]
        self.base = []
        used = [0, 0]
        for index, dilation in enumerate(self.dilation):
            self.base.append(used[self.bank_set[index]])
            size = dilation if fault == "base-without-groups" else dilation * self.groups[index]
            used[self.bank_set[index]] += size

    @classmethod
    def of_network(cls, network, fault=None):
        return cls(network.in_channels, [layer.cout for layer in network.layers],
                   [layer.dilation for layer in network.layers], fault)

    def region(self, index):
        return self.base[index], self.base[index] + self.dilation[index] * self.groups[index]

    def slot(self, index, time):
        dilation = self.dilation[index]
        position = time % (QUARTERS * dilation)
        return position // dilation, position % dilation

    def bank(self, index, quarter):
        if self.fault == "no-set-parity":
            return 2 * quarter
        return 2 * quarter + self.bank_set[index]

    def tap_quarter(self, quarter, tap):
        if self.fault == "no-quarter-wrap":
            return quarter - tap
        return (quarter - tap) % QUARTERS

    def row(self, index, offset, group=0):
        return self.base[index] + offset * self.groups[index] + group

    def tap_addresses(self, index, time, taps):
        """Bank and first row of taps 0 to K-1 of layer l at time step t."""
        quarter, offset = self.slot(index, time)
        row = self.row(index, offset)
        return [(self.bank(index, self.tap_quarter(quarter, tap)), row) for tap in range(taps)]

    def write_address(self, index, time):
        """Bank and first row that take x[t] of layer l's input."""
        quarter, offset = self.slot(index, time)
        return self.bank(index, quarter), self.row(index, offset)


class HistoryBanks:
    """Eight banks of HISTORY_ROWS words, cleared on enable."""

    def __init__(self, fill=0):
        self.words = [[fill] * HISTORY_ROWS for _ in range(BANKS)]

    def check(self, bank, row):
        if not (0 <= bank < BANKS and 0 <= row < HISTORY_ROWS):
            raise MappingError(f"bank {bank} row {row} outside the history memory")

    def read(self, bank, row):
        self.check(bank, row)
        return self.words[bank][row]

    def write(self, bank, row, value):
        self.check(bank, row)
        self.words[bank][row] = value


# --------------------------------------------------------------------
# Network through the mapped history
# --------------------------------------------------------------------

class MappedEngine:
    """Runs the layer arithmetic with every history access through the banks."""

    def __init__(self, network, memory, fault=None):
        self.network = network
        self.memory = memory
        self.map = HistoryMap.of_network(network, fault)
        self.banks = HistoryBanks(fill=(0, 0, 0, 0))
        self.time = 0
        self.scales = [[memory.scale(layer, out) for out in range(layer.cout)]
                       for layer in network.layers]
        self.weights = [self.group_weights(index) for index in range(len(network.layers))]

    def check_region(self, index, row):
        first, end = self.map.region(index)
        if not first <= row <= end - self.map.groups[index]:
            raise MappingError(f"layer {index} t {self.time}: row {row} outside its region")

    def group_weights(self, index):
        """Per channel and group, the tap weights read from row WEIGHT_BASE + o*G + g."""
        layer = self.network.layers[index]
        groups = self.map.groups[index]
        rows = self.memory.rows
        result = []
        for out in range(layer.cout):
            channel = []
            for group in range(groups):
                row = rows[(layer.weight_base + out * groups + group) % len(rows)]
                channel.append([[to_signed(value, 8) for value in row[4 * tap:4 * tap + 4]]
                                for tap in range(layer.taps)])
            result.append(channel)
        return result

    def frame(self, features):
        hmap, banks, t = self.map, self.banks, self.time
        layers = self.network.layers

        # Frame copy into layer 0
        bank, row = hmap.write_address(0, t)
        self.check_region(0, row)
        for group in range(hmap.groups[0]):
            word = tuple(to_signed(value, 8) for value in features[4 * group:4 * group + 4])
            banks.write(bank, row + group, word)

        for index, layer in enumerate(layers):
            last = index == len(layers) - 1
            groups = hmap.groups[index]

            # Tap reads of this time step
            taps = hmap.tap_addresses(index, t, layer.taps)
            read_banks = {bank for bank, _ in taps}
            if len(read_banks) != layer.taps:
                raise MappingError(f"layer {index} t {t}: taps share a bank")
            words = []
            for bank, row in taps:
                self.check_region(index, row)
                words.append([banks.read(bank, row + group) for group in range(groups)])

            if not last:
                out_bank, out_row = hmap.write_address(index + 1, t)
                self.check_region(index + 1, out_row)
                if out_bank in read_banks:
                    raise MappingError(f"layer {index} t {t}: write shares bank {out_bank}")
                out_words = [list(banks.read(out_bank, out_row + group))
                             for group in range(hmap.groups[index + 1])]

            # One channel at a time, group by group as the datapath does
            y = []
            for out in range(layer.cout):
                acc = 0
                for group, weights in enumerate(self.weights[index][out]):
                    for tap in range(layer.taps):
                        acc += sum(map(mul, weights[tap], words[tap][group]))
                y.append(requantize(acc, self.scales[index][out], layer.shift, layer.relu))

            if last:
                result = y
            else:
                for out, value in enumerate(y):
                    out_words[out // 4][out % 4] = value
                for group, word in enumerate(out_words):
                    banks.write(out_bank, out_row + group, tuple(word))

        self.time += 1
        return result
