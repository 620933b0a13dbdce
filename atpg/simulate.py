"""The compiled simulation engine on the model's arrays."""

import ctypes

import numpy as np

from model import GATE, SOURCE_ONE

WORD = np.uint64
ALL = np.uint64(0xFFFFFFFFFFFFFFFF)
# the engine whose model each loaded library holds
ACTIVE = {}


def pointer(array, kind):
    return array.ctypes.data_as(ctypes.POINTER(kind))


class Engine:
    def __init__(self, library, model, threads):
        self.library = ctypes.CDLL(library)
        self.model = model
        self.threads = threads
        count = len(model.kind)
        self.count = count
        operations = []
        starts, lengths = [], []
        for node in range(count):
            program = model.program[node]
            starts.append(len(operations) // 4)
            if program is None:
                lengths.append(0)
                continue
            for operation in program[1]:
                operations.extend(operation)
            lengths.append(len(program[1]))
        self.arrays = {
            "kind": np.array(model.kind, dtype=np.int32),
            "starts": np.array(starts, dtype=np.int32),
            "lengths": np.array(lengths, dtype=np.int32),
            "operations": np.array(operations or [0, 0, 0, 0], dtype=np.int32),
        }
        in_start, in_count, fanin = [], [], []
        for node in range(count):
            in_start.append(len(fanin))
            in_count.append(len(model.fanin[node]))
            fanin.extend(model.fanin[node])
        out_start, out_count, fanout = [], [], []
        for node in range(count):
            out_start.append(len(fanout))
            out_count.append(len(model.fanout[node]))
            fanout.extend(model.fanout[node])
        self.arrays.update({
            "in_start": np.array(in_start, dtype=np.int32), "in_count": np.array(in_count, dtype=np.int32),
            "fanin": np.array(fanin or [0], dtype=np.int32),
            "out_start": np.array(out_start, dtype=np.int32), "out_count": np.array(out_count, dtype=np.int32),
            "fanout": np.array(fanout or [0], dtype=np.int32),
            "level": np.array(model.level, dtype=np.int32), "order": np.array(model.ordered, dtype=np.int32),
        })
        self.activate()
        self.library.propagate_faults.argtypes = [ctypes.c_void_p] * 2 + [ctypes.c_int] + [ctypes.c_void_p] * 6 + \
            [ctypes.c_uint64, ctypes.c_uint64, ctypes.c_int, ctypes.c_int, ctypes.c_int, ctypes.c_void_p,
             ctypes.c_void_p]
        self.library.shift_faults.argtypes = [ctypes.c_int, ctypes.c_int, ctypes.c_void_p, ctypes.c_void_p,
                                              ctypes.c_void_p, ctypes.c_int, ctypes.c_void_p, ctypes.c_void_p,
                                              ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int, ctypes.c_void_p,
                                              ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int, ctypes.c_void_p,
                                              ctypes.c_void_p, ctypes.c_void_p, ctypes.c_void_p, ctypes.c_void_p,
                                              ctypes.c_int, ctypes.c_int, ctypes.c_void_p, ctypes.c_int,
                                              ctypes.c_int, ctypes.c_void_p, ctypes.c_void_p, ctypes.c_void_p,
                                              ctypes.c_void_p]
        self.library.simulate_good.argtypes = [ctypes.c_void_p, ctypes.c_void_p, ctypes.c_void_p]

    def activate(self):
        """The library holds one model at a time: this engine's, from here on."""
        if ACTIVE.get(self.library._handle) is self:
            return
        i32 = ctypes.c_int32
        a = self.arrays
        self.library.model_set(self.count, pointer(a["kind"], i32), pointer(a["starts"], i32),
                               pointer(a["lengths"], i32), pointer(a["operations"], i32), pointer(a["in_start"], i32),
                               pointer(a["in_count"], i32), pointer(a["fanin"], i32), pointer(a["out_start"], i32),
                               pointer(a["out_count"], i32), pointer(a["fanout"], i32), pointer(a["level"], i32),
                               pointer(a["order"], i32), max(self.model.level) + 1)
        ACTIVE[self.library._handle] = self

    def good(self, sources, unknown=None):
        """Values of every node for 64 frames; sources maps a node to (one, zero) words. Sources not
        given are unknown, and so is a gate in the frames of its word in unknown."""
        self.activate()
        one = np.zeros(self.count, dtype=WORD)
        zero = np.zeros(self.count, dtype=WORD)
        for node, (high, low) in sources.items():
            one[node] = high
            zero[node] = low
        held = None
        if unknown:
            held = np.zeros(self.count, dtype=WORD)
            for node, frames in unknown.items():
                held[node] = frames
        self.library.simulate_good(one.ctypes.data, zero.ctypes.data, None if held is None else held.ctypes.data)
        return one, zero

    @staticmethod
    def site_arrays(faults):
        start, count, node, pin, value = [], [], [], [], []
        for sites in faults:
            start.append(len(node))
            count.append(len(sites))
            for site_node, site_pin, site_value in sites:
                node.append(site_node)
                pin.append(site_pin)
                value.append(site_value)
        make = lambda values: np.array(values or [0], dtype=np.int32)  # noqa: E731
        return make(start), make(count), make(node), make(pin), make(value)

    def propagate(self, good, faults, observed, compare=ALL, any_change=False, compare_late=None, split=None):
        """For each fault (a list of sites), the mask of frames that detect it and the rank of the
        observation point that shows it first in the first of them. Points of rank split and above
        count in the frames of compare_late instead of compare."""
        self.activate()
        if split is None:
            split, compare_late = np.iinfo(np.int32).max, np.uint64(0)
        one, zero = good
        start, count, node, pin, value = self.site_arrays(faults)
        detected = np.zeros(max(len(faults), 1), dtype=WORD)
        point = np.zeros(max(len(faults), 1), dtype=np.int32)
        self.library.propagate_faults(one.ctypes.data, zero.ctypes.data, len(faults), start.ctypes.data,
                                      count.ctypes.data, node.ctypes.data, pin.ctypes.data, value.ctypes.data,
                                      observed.ctypes.data, ctypes.c_uint64(int(compare)),
                                      ctypes.c_uint64(int(compare_late)), int(split), int(any_change),
                                      self.threads,
                                      detected.ctypes.data, point.ctypes.data)
        return detected[:len(faults)], point[:len(faults)]

    def shift(self, input_nodes, input_one, input_zero, state_nodes, next_nodes, start_one, start_zero,
              strobe_nodes, expect_one, expect_zero, faults, latch_cycle=-1, latches=(), levels=None):
        """Faulty machines through a sequence of cycles: for each fault the first cycle and strobe
        point that differ from the fault-free strobes, or -1. In cycle latch_cycle each node of latches
        takes the fault's level in levels (a row a fault: 0, 1, 2 for unknown or 3 for its own)."""
        self.activate()
        start, count, node, pin, value = self.site_arrays(faults)
        # only the nodes that the next states and strobes depend on
        key = (tuple(next_nodes), tuple(strobe_nodes))
        if getattr(self, "shift_key", None) != key:
            needed = set()
            pending = [int(n) for n in next_nodes] + [int(n) for n in strobe_nodes]
            while pending:
                current = pending.pop()
                if current not in needed:
                    needed.add(current)
                    pending.extend(self.model.fanin[current])
            self.shift_key = key
            self.shift_order = np.array([n for n in self.model.ordered if n in needed], dtype=np.int32)
        cycles = input_one.shape[0]
        cycle_seen = np.zeros(max(len(faults), 1), dtype=np.int32)
        strobe_seen = np.zeros(max(len(faults), 1), dtype=np.int32)
        arrays = [np.ascontiguousarray(a) for a in (input_nodes, input_one, input_zero, state_nodes, next_nodes,
                                                    start_one, start_zero, strobe_nodes, expect_one, expect_zero)]
        latch_nodes = np.array(list(latches) or [0], dtype=np.int32)
        if levels is None:
            levels = np.full((len(faults), len(latches)), 2, dtype=np.int8)
        levels = np.ascontiguousarray(levels, dtype=np.int8)
        if levels.shape != (len(faults), len(latches)):
            raise ValueError(f"latch levels of shape {levels.shape} for {len(faults)} faults and {len(latches)} latches")
        self.library.shift_faults(cycles, len(input_nodes), arrays[0].ctypes.data, arrays[1].ctypes.data,
                                  arrays[2].ctypes.data, len(state_nodes), arrays[3].ctypes.data,
                                  arrays[4].ctypes.data, arrays[5].ctypes.data, arrays[6].ctypes.data,
                                  len(strobe_nodes), arrays[7].ctypes.data, arrays[8].ctypes.data,
                                  arrays[9].ctypes.data, len(faults), start.ctypes.data, count.ctypes.data,
                                  node.ctypes.data, pin.ctypes.data, value.ctypes.data, self.threads,
                                  len(self.shift_order), self.shift_order.ctypes.data,
                                  int(latch_cycle), len(latches), latch_nodes.ctypes.data, levels.ctypes.data,
                                  cycle_seen.ctypes.data, strobe_seen.ctypes.data)
        return cycle_seen[:len(faults)], strobe_seen[:len(faults)]


__all__ = ["Engine", "GATE", "SOURCE_ONE", "ALL", "WORD"]
