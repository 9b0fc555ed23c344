"""Fault simulation engine of the pattern generator"""

import ctypes
import numbers
import os
from dataclasses import dataclass
from pathlib import Path

import numpy as np

CONST0, CONST1, SOURCE, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR = range(11)
OP_NAMES = ("CONST0", "CONST1", "SOURCE", "BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR")

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_LIBRARY = ROOT / "build/atpg/libfaultsim.so"
ERROR_SIZE = 512

_library = None


def library_path():
    """The engine library: ATPG_ENGINE when set, else the default build folder"""
    return Path(os.environ.get("ATPG_ENGINE") or DEFAULT_LIBRARY)


def load_library():
    global _library
    if _library is not None:
        return _library
    path = library_path()
    if not path.is_file():
        raise FileNotFoundError(f"fault simulation library {path} is missing: build it with 'make atpg-engine' "
                                "or set ATPG_ENGINE to the full path of libfaultsim.so")
    library = ctypes.CDLL(str(path))
    pointer, size, number = ctypes.c_void_p, ctypes.c_int64, ctypes.c_int
    library.fs_model_new.restype = pointer
    library.fs_model_new.argtypes = [size, pointer, size, pointer, size, pointer, number, ctypes.c_char_p, number]
    library.fs_model_free.restype = None
    library.fs_model_free.argtypes = [pointer]
    library.fs_model_depth.restype = number
    library.fs_model_depth.argtypes = [pointer]
    library.fs_good_sim.restype = number
    library.fs_good_sim.argtypes = [pointer, size, pointer, pointer, pointer, pointer, ctypes.c_char_p, number]
    library.fs_fault_sim.restype = number
    library.fs_fault_sim.argtypes = [pointer, size, pointer, pointer, size, pointer, size, pointer, size, pointer,
                                     size, pointer, pointer, pointer, pointer, ctypes.c_char_p, number]
    library.fs_seq_sim.restype = number
    library.fs_seq_sim.argtypes = [pointer, size, size, pointer, pointer, pointer, size, pointer, pointer, size,
                                   pointer, size, pointer, size, pointer, size, pointer, pointer, pointer, pointer,
                                   pointer, pointer, pointer, size, pointer, pointer, pointer, pointer, pointer,
                                   pointer, pointer, pointer, ctypes.c_char_p, number]
    _library = library
    return library


def as_array(value, dtype, name, ndim):
    """VALUE as a C-contiguous array of DTYPE, refusing values that the type cannot hold"""
    array = np.asarray(value)
    dtype = np.dtype(dtype)
    if array.ndim != ndim:
        raise ValueError(f"{name} must have {ndim} dimension{'s' if ndim > 1 else ''}, not {array.ndim}")
    if array.dtype != dtype and array.size:
        if array.dtype.kind not in "iub":
            raise ValueError(f"{name} must hold integers, not {array.dtype}")
        limits = np.iinfo(dtype)
        if int(array.min()) < limits.min or int(array.max()) > limits.max:
            raise ValueError(f"{name} holds values outside {dtype}")
    return np.ascontiguousarray(array, dtype=dtype)


def address(array):
    return array.ctypes.data


@dataclass
class Pins:
    """Chain registers and the faults that cut a chain, for seq_sim.

    chain, position and distance give each state its chain (-1 for none),
    its place from scan_in and the shifts to scan_out; chain_obs gives each
    chain's scan_out as an index into obs. cut, of shape (faults, chains),
    gives the first place of each chain from which every register shifts
    to scan_out unchanged in the fault's machine: 0 where the fault cuts
    nothing on the chain, the chain's length or more where no register is
    to be pinned. shift_end[c] is the last cycle that a value held in cycle
    c reaches by shifting, and settled[c] the cycle that a contradiction
    found in cycle c is reported at.
    """
    chain: object
    position: object
    distance: object
    chain_obs: object
    cut: object
    shift_end: object
    settled: object


class Model:
    """A combinational network in topological order, with fanout lists and levels"""

    def __init__(self, op, start, fanin, threads=1):
        self._library = load_library()
        self._handle = None
        self.op = as_array(op, np.uint8, "op", 1)
        self.start = as_array(start, np.int32, "start", 1)
        self.fanin = as_array(fanin, np.int32, "fanin", 1)
        if len(self.start) == 0:
            raise ValueError(f"start must hold n+1 = {len(self.op) + 1} entries, not 0")
        if isinstance(threads, bool) or not isinstance(threads, numbers.Integral) or threads < 1:
            raise ValueError(f"threads must be a positive integer, not {threads!r}")
        threads = int(threads)
        self.n = len(self.op)
        self.threads = threads
        error = ctypes.create_string_buffer(ERROR_SIZE)
        handle = self._library.fs_model_new(self.n, address(self.op), len(self.start), address(self.start),
                                            len(self.fanin), address(self.fanin), threads, error, ERROR_SIZE)
        if not handle:
            raise ValueError(error.value.decode())
        self._handle = handle
        self.depth = self._library.fs_model_depth(handle)

    def __del__(self):
        if getattr(self, "_handle", None):
            self._library.fs_model_free(self._handle)
            self._handle = None

    def _check(self, status, error):
        if status:
            raise ValueError(error.value.decode())

    def _check_rows(self, array, name, words=None):
        if array.shape[1] != self.n:
            raise ValueError(f"{name} must have shape (W, {self.n}), not {array.shape}")
        if words is not None and array.shape[0] != words:
            raise ValueError(f"{name} must have {words} words, not {array.shape[0]}")

    def good_sim(self, src_h, src_l):
        """Good machine values (h, l) of every node, shape (W, n), from the SOURCE entries of the inputs"""
        src_h = as_array(src_h, np.uint64, "src_h", 2)
        src_l = as_array(src_l, np.uint64, "src_l", 2)
        self._check_rows(src_h, "src_h")
        self._check_rows(src_l, "src_l", src_h.shape[0])
        h = np.empty_like(src_h)
        l = np.empty_like(src_l)
        error = ctypes.create_string_buffer(ERROR_SIZE)
        status = self._library.fs_good_sim(self._handle, src_h.shape[0], address(src_h), address(src_l), address(h),
                                           address(l), error, ERROR_SIZE)
        self._check(status, error)
        return h, l

    def fault_sim(self, good_h, good_l, fstart, fnode, fval, obs, obs_valid):
        """Detected and possibly detected lanes (det, pdet) of every fault, shape (F, W)"""
        good_h = as_array(good_h, np.uint64, "good_h", 2)
        good_l = as_array(good_l, np.uint64, "good_l", 2)
        self._check_rows(good_h, "good_h")
        self._check_rows(good_l, "good_l", good_h.shape[0])
        words = good_h.shape[0]
        fstart = as_array(fstart, np.int32, "fstart", 1)
        fnode = as_array(fnode, np.int32, "fnode", 1)
        fval = as_array(fval, np.uint8, "fval", 1)
        obs = as_array(obs, np.int32, "obs", 1)
        obs_valid = as_array(obs_valid, np.uint64, "obs_valid", 2)
        if obs_valid.shape != (words, len(obs)):
            raise ValueError(f"obs_valid must have shape ({words}, {len(obs)}), not {obs_valid.shape}")
        faults = max(len(fstart) - 1, 0)
        det = np.zeros((faults, words), dtype=np.uint64)
        pdet = np.zeros((faults, words), dtype=np.uint64)
        error = ctypes.create_string_buffer(ERROR_SIZE)
        status = self._library.fs_fault_sim(self._handle, words, address(good_h), address(good_l), len(fstart),
                                            address(fstart), len(fnode), address(fnode), len(fval), address(fval),
                                            len(obs), address(obs), address(obs_valid), address(det), address(pdet),
                                            error, ERROR_SIZE)
        self._check(status, error)
        return det, pdet

    def seq_sim(self, pi_nodes, pi_h, pi_l, state_src, state_next, obs, fstart, fnode, fval, init_state=None,
                init_value=None, obs_mask=None, pins=None):
        """Shift sequence with the good machine in lane 0 and 63 faults a group.

        init_state and init_value give each fault's lane a start value for one state (its index in
        state_src, -1 for none); every other state starts at X. obs_mask, of shape (cycles, m), names
        the cycles at which each observation is strobed; without it every one is strobed in every cycle.
        pins (a Pins) sets the chain registers of each cutting fault's lane to the good value wherever a
        later strobe of the same shift compares them.

        Returns first_det (first detecting cycle of each fault, else -1), possible, and the good machine's
        observation values good_obs_h and good_obs_l of shape (cycles, m).
        """
        pi_nodes = as_array(pi_nodes, np.int32, "pi_nodes", 1)
        pi_h = as_array(pi_h, np.uint8, "pi_h", 2)
        pi_l = as_array(pi_l, np.uint8, "pi_l", 2)
        if pi_h.shape[1] != len(pi_nodes):
            raise ValueError(f"pi_h must have shape (cycles, {len(pi_nodes)}), not {pi_h.shape}")
        if pi_l.shape != pi_h.shape:
            raise ValueError(f"pi_l must have the shape of pi_h {pi_h.shape}, not {pi_l.shape}")
        cycles = pi_h.shape[0]
        state_src = as_array(state_src, np.int32, "state_src", 1)
        state_next = as_array(state_next, np.int32, "state_next", 1)
        if len(state_next) != len(state_src):
            raise ValueError(f"state_next holds {len(state_next)} entries, state_src {len(state_src)}")
        obs = as_array(obs, np.int32, "obs", 1)
        fstart = as_array(fstart, np.int32, "fstart", 1)
        fnode = as_array(fnode, np.int32, "fnode", 1)
        fval = as_array(fval, np.uint8, "fval", 1)
        faults = max(len(fstart) - 1, 0)
        if (init_state is None) != (init_value is None):
            raise ValueError("init_state and init_value go together")
        if init_state is not None:
            init_state = as_array(init_state, np.int32, "init_state", 1)
            init_value = as_array(init_value, np.uint8, "init_value", 1)
            if len(init_state) != faults or len(init_value) != faults:
                raise ValueError(f"init_state and init_value must hold one entry a fault ({faults})")
        if obs_mask is not None:
            obs_mask = as_array(obs_mask, np.uint8, "obs_mask", 2)
            if obs_mask.shape != (cycles, len(obs)):
                raise ValueError(f"obs_mask must have shape ({cycles}, {len(obs)}), not {obs_mask.shape}")
        pin_arrays = [None] * 7
        chains = 0
        if pins is not None:
            chains = len(np.asarray(pins.chain_obs))
            sizes = [len(state_src)] * 3 + [chains, faults * chains, cycles, cycles]
            names = ("chain", "position", "distance", "chain_obs", "cut", "shift_end", "settled")
            for number, (name, size) in enumerate(zip(names, sizes)):
                array = np.asarray(getattr(pins, name)).reshape(-1)
                pin_arrays[number] = as_array(array, np.int32, f"pins.{name}", 1)
                if len(pin_arrays[number]) != size:
                    raise ValueError(f"pins.{name} must hold {size} entries, not {len(pin_arrays[number])}")
        first_det = np.empty(faults, dtype=np.int32)
        possible = np.empty(faults, dtype=np.uint8)
        good_obs_h = np.zeros((cycles, len(obs)), dtype=np.uint8)
        good_obs_l = np.zeros((cycles, len(obs)), dtype=np.uint8)
        error = ctypes.create_string_buffer(ERROR_SIZE)
        status = self._library.fs_seq_sim(self._handle, cycles, len(pi_nodes), address(pi_nodes), address(pi_h),
                                          address(pi_l), len(state_src), address(state_src), address(state_next),
                                          len(obs), address(obs), len(fstart), address(fstart), len(fnode),
                                          address(fnode), len(fval), address(fval),
                                          None if init_state is None else address(init_state),
                                          None if init_value is None else address(init_value),
                                          None if obs_mask is None else address(obs_mask),
                                          *[None if array is None else address(array) for array in pin_arrays[:3]],
                                          chains,
                                          *[None if array is None else address(array) for array in pin_arrays[3:]],
                                          address(first_det),
                                          address(possible), address(good_obs_h), address(good_obs_l), error,
                                          ERROR_SIZE)
        self._check(status, error)
        return first_det, possible, good_obs_h, good_obs_l
