// Stuck-at fault simulation

#include <omp.h>

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <exception>
#include <memory>
#include <new>
#include <stdexcept>
#include <utility>
#include <vector>

namespace {

enum Op : uint8_t { CONST0, CONST1, SOURCE, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, OP_COUNT };

const char *const OP_NAMES[OP_COUNT] = {"CONST0", "CONST1", "SOURCE", "BUF", "NOT", "AND",
                                        "NAND",   "OR",     "NOR",    "XOR", "XNOR"};

const uint64_t ONES = ~uint64_t(0);
const int LANES_PER_GROUP = 63;

struct Error : std::runtime_error {
  using std::runtime_error::runtime_error;
};

[[noreturn]] void fail(const char *format, ...) __attribute__((format(printf, 1, 2)));

void fail(const char *format, ...) {
  char text[512];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  throw Error(text);
}

long long wide(int64_t value) { return static_cast<long long>(value); }

void report(const char *message, char *err, int errlen) {
  if (err != nullptr && errlen > 0) snprintf(err, static_cast<size_t>(errlen), "%s", message);
}

// Turn any exception of an entry point into a message and status 1
template <typename Body>
int guarded(char *err, int errlen, Body body) {
  try {
    body();
    return 0;
  } catch (const std::bad_alloc &) {
    report("out of memory", err, errlen);
  } catch (const std::exception &e) {
    report(e.what(), err, errlen);
  }
  return 1;
}

// An exception must not leave an OpenMP region, so the loops keep the first one and throw it afterwards
class Failure {
 public:
  template <typename Body>
  void run(Body body) {
    try {
      body();
    } catch (...) {
#pragma omp critical(engine_failure)
      if (!first_) first_ = std::current_exception();
    }
  }

  void rethrow() const {
    if (first_) std::rethrow_exception(first_);
  }

 private:
  std::exception_ptr first_;
};

// Gates of one level with the same op and fanin count
struct Run {
  uint8_t op;
  int32_t arity, first, count, fanin;
};

struct Model {
  int32_t n = 0;
  int threads = 1;
  int32_t depth = 0;
  std::vector<uint8_t> op;
  std::vector<int32_t> start, fanin;
  std::vector<int32_t> fanout_start, fanout;
  std::vector<int32_t> level;

  // The levelized simulation sorts gates by level, op and fanin count, so its loops branch predictably. It keeps
  // values by position: sources and constants first, then the gates in that order.
  std::vector<int32_t> order, order_fanin, position;
  std::vector<Run> runs;
  std::vector<int32_t> level_runs;
};

bool is_gate(uint8_t op) { return op >= BUF; }

// Gate evaluation on the rails, one node at a time; get(node, h, l) reads a fanin
template <typename Get>
inline void evaluate(uint8_t op, const int32_t *in, int32_t count, const Get &get, uint64_t &h, uint64_t &l) {
  uint64_t a, b, rh, rl;
  switch (op) {
    case BUF:
      get(in[0], h, l);
      return;
    case NOT:
      get(in[0], l, h);
      return;
    case AND:
    case NAND:
      rh = ONES, rl = 0;
      for (int32_t i = 0; i < count; ++i) {
        get(in[i], a, b);
        rh &= a;
        rl |= b;
      }
      break;
    case OR:
    case NOR:
      rh = 0, rl = ONES;
      for (int32_t i = 0; i < count; ++i) {
        get(in[i], a, b);
        rh |= a;
        rl &= b;
      }
      break;
    default:
      get(in[0], rh, rl);
      for (int32_t i = 1; i < count; ++i) {
        get(in[i], a, b);
        uint64_t next_h = (rh & b) | (rl & a);
        rl = (rh & a) | (rl & b);
        rh = next_h;
      }
  }
  if (op == NAND || op == NOR || op == XNOR) std::swap(rh, rl);
  h = rh;
  l = rl;
}

// Gate evaluation of a whole run on interleaved values (h at 2i, l at 2i+1); K = 0 takes the arity at run time
template <uint8_t OP, int K>
void kernel(uint64_t *v, int32_t out, const int32_t *in, int32_t count, int32_t arity) {
  const int32_t k = K ? K : arity;
  for (int32_t j = 0; j < count; ++j, in += k) {
    uint64_t h = v[2 * in[0]], l = v[2 * in[0] + 1];
    for (int32_t i = 1; i < k; ++i) {
      uint64_t a = v[2 * in[i]], b = v[2 * in[i] + 1];
      if (OP == AND || OP == NAND) {
        h &= a;
        l |= b;
      } else if (OP == OR || OP == NOR) {
        h |= a;
        l &= b;
      } else {
        uint64_t next_h = (h & b) | (l & a);
        l = (h & a) | (l & b);
        h = next_h;
      }
    }
    if (OP == NOT || OP == NAND || OP == NOR || OP == XNOR) std::swap(h, l);
    v[2 * (out + j)] = h;
    v[2 * (out + j) + 1] = l;
  }
}

template <uint8_t OP>
void kernel_of_arity(uint64_t *v, int32_t out, const int32_t *in, int32_t count, int32_t arity) {
  switch (arity) {
    case 1:
      return kernel<OP, 1>(v, out, in, count, arity);
    case 2:
      return kernel<OP, 2>(v, out, in, count, arity);
    case 3:
      return kernel<OP, 3>(v, out, in, count, arity);
    case 4:
      return kernel<OP, 4>(v, out, in, count, arity);
    default:
      return kernel<OP, 0>(v, out, in, count, arity);
  }
}

void evaluate_run(const Model &model, const Run &run, uint64_t *v) {
  const int32_t *in = &model.order_fanin[run.fanin];
  switch (run.op) {
    case BUF:
      return kernel<BUF, 1>(v, run.first, in, run.count, 1);
    case NOT:
      return kernel<NOT, 1>(v, run.first, in, run.count, 1);
    case AND:
      return kernel_of_arity<AND>(v, run.first, in, run.count, run.arity);
    case NAND:
      return kernel_of_arity<NAND>(v, run.first, in, run.count, run.arity);
    case OR:
      return kernel_of_arity<OR>(v, run.first, in, run.count, run.arity);
    case NOR:
      return kernel_of_arity<NOR>(v, run.first, in, run.count, run.arity);
    case XOR:
      return kernel_of_arity<XOR>(v, run.first, in, run.count, run.arity);
    case XNOR:
      return kernel_of_arity<XNOR>(v, run.first, in, run.count, run.arity);
  }
}

void check_network(int64_t n, const uint8_t *op, int64_t start_length, const int32_t *start, int64_t fanin_length,
                   const int32_t *fanin, int threads) {
  if (n < 0 || n >= INT32_MAX) fail("node count %lld is out of range", wide(n));
  if (threads < 1) fail("thread count must be at least 1, not %d", threads);

  // Check the CSR shape
  if (start_length != n + 1) fail("start must hold n+1 = %lld entries, not %lld", wide(n + 1), wide(start_length));
  if (start[0] != 0) fail("start[0] must be 0, not %d", start[0]);
  for (int64_t i = 0; i < n; ++i)
    if (start[i + 1] < start[i]) fail("start decreases at node %lld", wide(i));
  if (start[n] != fanin_length)
    fail("fanin must hold start[n] = %d entries, not %lld", start[n], wide(fanin_length));

  // Check each node's op, arity and fanins
  for (int64_t i = 0; i < n; ++i) {
    if (op[i] >= OP_COUNT) fail("node %lld has unknown op %d", wide(i), op[i]);
    int32_t count = start[i + 1] - start[i];
    bool arity_ok = !is_gate(op[i]) ? count == 0 : (op[i] == BUF || op[i] == NOT) ? count == 1 : count >= 1;
    if (!arity_ok) fail("node %lld (%s) has %d fanins", wide(i), OP_NAMES[op[i]], count);
    for (int32_t j = start[i]; j < start[i + 1]; ++j) {
      if (fanin[j] < 0 || fanin[j] >= n)
        fail("node %lld has fanin %d, out of range 0..%lld", wide(i), fanin[j], wide(n - 1));
      if (fanin[j] >= i)
        fail("node %lld has fanin %d, not below its own index (order is not topological or has a cycle)", wide(i),
             fanin[j]);
    }
  }
}

std::unique_ptr<Model> build_model(int64_t n, const uint8_t *op, int64_t start_length, const int32_t *start,
                                   int64_t fanin_length, const int32_t *fanin, int threads) {
  check_network(n, op, start_length, start, fanin_length, fanin, threads);
  auto model = std::make_unique<Model>();
  model->n = static_cast<int32_t>(n);
  model->threads = threads;
  model->op.assign(op, op + n);
  model->start.assign(start, start + n + 1);
  model->fanin.assign(fanin, fanin + fanin_length);

  // Find levels
  model->level.assign(n, 0);
  for (int32_t i = 0; i < n; ++i) {
    if (!is_gate(op[i])) continue;
    int32_t top = 0;
    for (int32_t j = start[i]; j < start[i + 1]; ++j) top = std::max(top, model->level[fanin[j]]);
    model->level[i] = top + 1;
    model->depth = std::max(model->depth, top + 1);
    model->order.push_back(i);
  }

  // Place sources and constants first
  auto arity = [&](int32_t i) { return start[i + 1] - start[i]; };
  const int32_t base = model->n - static_cast<int32_t>(model->order.size());
  model->position.assign(n, 0);
  for (int32_t i = 0, next = 0; i < n; ++i)
    if (!is_gate(op[i])) model->position[i] = next++;

  // Place the gates level by level, those reading nearby values side by side
  std::stable_sort(model->order.begin(), model->order.end(),
                   [&](int32_t a, int32_t b) { return model->level[a] < model->level[b]; });
  std::vector<int32_t> nearest(n, 0);
  for (size_t first = 0, last; first < model->order.size(); first = last) {
    int32_t lv = model->level[model->order[first]];
    for (last = first; last < model->order.size() && model->level[model->order[last]] == lv; ++last) {
      int32_t i = model->order[last];
      nearest[i] = INT32_MAX;
      for (int32_t j = start[i]; j < start[i + 1]; ++j) nearest[i] = std::min(nearest[i], model->position[fanin[j]]);
    }
    std::sort(model->order.begin() + first, model->order.begin() + last, [&](int32_t a, int32_t b) {
      if (op[a] != op[b]) return op[a] < op[b];
      if (arity(a) != arity(b)) return arity(a) < arity(b);
      return nearest[a] != nearest[b] ? nearest[a] < nearest[b] : a < b;
    });
    for (size_t j = first; j < last; ++j) model->position[model->order[j]] = base + static_cast<int32_t>(j);
  }

  // Cut the order into runs
  model->order_fanin.reserve(fanin_length);
  model->level_runs.assign(model->depth + 2, 0);
  int32_t run_level = -1;
  for (size_t j = 0; j < model->order.size(); ++j) {
    int32_t i = model->order[j];
    const Run *last = model->runs.empty() ? nullptr : &model->runs.back();
    if (last == nullptr || last->op != op[i] || last->arity != arity(i) || run_level != model->level[i]) {
      model->runs.push_back({op[i], arity(i), base + static_cast<int32_t>(j), 0,
                             static_cast<int32_t>(model->order_fanin.size())});
      run_level = model->level[i];
      model->level_runs[run_level + 1] = static_cast<int32_t>(model->runs.size());
    }
    ++model->runs.back().count;
    for (int32_t k = start[i]; k < start[i + 1]; ++k) model->order_fanin.push_back(model->position[fanin[k]]);
  }
  for (int32_t lv = 1; lv <= model->depth + 1; ++lv)
    model->level_runs[lv] = std::max(model->level_runs[lv], model->level_runs[lv - 1]);

  // Build fanout lists
  model->fanout_start.assign(n + 1, 0);
  for (int64_t j = 0; j < fanin_length; ++j) ++model->fanout_start[fanin[j] + 1];
  for (int32_t i = 0; i < n; ++i) model->fanout_start[i + 1] += model->fanout_start[i];
  model->fanout.resize(fanin_length);
  std::vector<int32_t> fill(model->fanout_start.begin(), model->fanout_start.end() - 1);
  for (int32_t i = 0; i < n; ++i)
    for (int32_t j = start[i]; j < start[i + 1]; ++j) model->fanout[fill[fanin[j]]++] = i;
  return model;
}

void check_nodes(const Model &model, int64_t count, const int32_t *nodes, const char *name) {
  for (int64_t i = 0; i < count; ++i)
    if (nodes[i] < 0 || nodes[i] >= model.n)
      fail("%s[%lld] = %d is out of range 0..%d", name, wide(i), nodes[i], model.n - 1);
}

void check_faults(const Model &model, int64_t fstart_length, const int32_t *fstart, int64_t fnode_length,
                  const int32_t *fnode, int64_t fval_length, const uint8_t *fval) {
  // Check the CSR shape
  if (fstart_length < 1) fail("fstart must hold F+1 entries, at least 1");
  if (fval_length != fnode_length) fail("fval holds %lld entries, fnode %lld", wide(fval_length), wide(fnode_length));
  if (fstart[0] != 0) fail("fstart[0] must be 0, not %d", fstart[0]);
  int64_t faults = fstart_length - 1;
  for (int64_t f = 0; f < faults; ++f)
    if (fstart[f + 1] <= fstart[f]) fail("fault %lld has no forced node", wide(f));
  if (fstart[faults] != fnode_length)
    fail("fnode must hold fstart[F] = %d entries, not %lld", fstart[faults], wide(fnode_length));

  // Check nodes and values
  check_nodes(model, fnode_length, fnode, "fnode");
  for (int64_t j = 0; j < fval_length; ++j)
    if (fval[j] > 1) fail("fval[%lld] = %d is not 0 or 1", wide(j), fval[j]);

  // Refuse a node forced both ways in one fault
  for (int64_t f = 0; f < faults; ++f)
    for (int32_t a = fstart[f]; a < fstart[f + 1]; ++a)
      for (int32_t b = a + 1; b < fstart[f + 1]; ++b)
        if (fnode[a] == fnode[b] && fval[a] != fval[b])
          fail("fault %lld forces node %d to both 0 and 1", wide(f), fnode[a]);
}

void run_good_sim(const Model &model, int64_t words, const uint64_t *src_h, const uint64_t *src_l, uint64_t *out_h,
                  uint64_t *out_l) {
  const int32_t n = model.n;
  for (int64_t w = 0; w < words; ++w)
    for (int32_t i = 0; i < n; ++i)
      if (model.op[i] == SOURCE && (src_h[w * n + i] | src_l[w * n + i]) != ONES)
        fail("source value (0,0) at word %lld, node %d", wide(w), i);

  Failure failure;
#pragma omp parallel num_threads(model.threads)
  {
    std::vector<uint64_t> value;

#pragma omp for schedule(static)
    for (int64_t w = 0; w < words; ++w)
      failure.run([&] {
        value.resize(2 * static_cast<size_t>(n));
        uint64_t *v = value.data();

        // Load constants and sources
        for (int32_t i = 0; i < n; ++i) {
          int32_t x = model.position[i];
          v[2 * x] = model.op[i] == CONST0 ? 0 : model.op[i] == CONST1 ? ONES : src_h[w * n + i];
          v[2 * x + 1] = model.op[i] == CONST1 ? 0 : model.op[i] == CONST0 ? ONES : src_l[w * n + i];
        }

        // Evaluate and unload
        for (const Run &run : model.runs) evaluate_run(model, run, v);
        for (int32_t i = 0; i < n; ++i) {
          out_h[w * n + i] = v[2 * model.position[i]];
          out_l[w * n + i] = v[2 * model.position[i] + 1];
        }
      });
  }
  failure.rethrow();
}

// Per-thread state of the event-driven fault propagation. A node's mark equals the current stamp while it holds a
// faulty value, is queued or is forced, so nothing is cleared between faults.
struct Scratch {
  std::vector<uint64_t> h, l;
  std::vector<uint32_t> set_mark, queue_mark, force_mark;
  std::vector<std::vector<int32_t>> bucket;
  std::vector<int32_t> changed;
  uint32_t stamp = 0;

  Scratch(int32_t n, int32_t depth)
      : h(n), l(n), set_mark(n, 0), queue_mark(n, 0), force_mark(n, 0), bucket(depth + 1) {}

  void next() {
    if (++stamp == 0) {
      std::fill(set_mark.begin(), set_mark.end(), 0);
      std::fill(queue_mark.begin(), queue_mark.end(), 0);
      std::fill(force_mark.begin(), force_mark.end(), 0);
      stamp = 1;
    }
    changed.clear();
  }
};

struct FaultInput {
  int64_t words, faults, obs_count;
  const uint64_t *good_h, *good_l;
  const int32_t *fstart, *fnode;
  const uint8_t *fval;
  const uint64_t *obs_valid;

  // Observations of each node, in CSR form
  std::vector<int32_t> obs_start, obs_index;
};

// Propagate one fault in one word and strobe the observations it reaches
void propagate(const Model &model, const FaultInput &in, int64_t f, int64_t w, Scratch &s, uint64_t &det,
               uint64_t &pdet) {
  const int32_t n = model.n;
  const uint64_t *gh = in.good_h + w * n;
  const uint64_t *gl = in.good_l + w * n;
  s.next();
  const uint32_t stamp = s.stamp;
  int32_t low = model.depth + 1, high = -1;

  auto schedule = [&](int32_t v) {
    for (int32_t j = model.fanout_start[v]; j < model.fanout_start[v + 1]; ++j) {
      int32_t u = model.fanout[j];
      if (s.queue_mark[u] == stamp || s.force_mark[u] == stamp) continue;
      s.queue_mark[u] = stamp;
      int32_t lv = model.level[u];
      s.bucket[lv].push_back(u);
      low = std::min(low, lv);
      high = std::max(high, lv);
    }
  };
  auto assign = [&](int32_t v, uint64_t vh, uint64_t vl) {
    s.h[v] = vh;
    s.l[v] = vl;
    s.set_mark[v] = stamp;
    s.changed.push_back(v);
    schedule(v);
  };
  auto get = [&](int32_t x, uint64_t &a, uint64_t &b) {
    bool faulty = s.set_mark[x] == stamp;
    a = faulty ? s.h[x] : gh[x];
    b = faulty ? s.l[x] : gl[x];
  };

  // Mark every forced node before propagating, so that none is evaluated
  for (int32_t j = in.fstart[f]; j < in.fstart[f + 1]; ++j) s.force_mark[in.fnode[j]] = stamp;

  // Apply forced values that differ from the good machine
  for (int32_t j = in.fstart[f]; j < in.fstart[f + 1]; ++j) {
    int32_t v = in.fnode[j];
    uint64_t vh = in.fval[j] ? ONES : 0;
    if (s.set_mark[v] != stamp && (vh != gh[v] || ~vh != gl[v])) assign(v, vh, ~vh);
  }

  // Propagate level by level
  for (int32_t lv = low; lv <= high; ++lv) {
    std::vector<int32_t> &queue = s.bucket[lv];
    for (size_t q = 0; q < queue.size(); ++q) {
      int32_t u = queue[q];
      uint64_t uh, ul;
      evaluate(model.op[u], &model.fanin[model.start[u]], model.start[u + 1] - model.start[u], get, uh, ul);
      if (uh != gh[u] || ul != gl[u]) assign(u, uh, ul);
    }
    queue.clear();
  }

  // Strobe the observations that changed
  uint64_t detected = 0, possible = 0;
  const uint64_t *valid = in.obs_valid + w * in.obs_count;
  for (int32_t v : s.changed)
    for (int32_t j = in.obs_start[v]; j < in.obs_start[v + 1]; ++j) {
      uint64_t strobe = valid[in.obs_index[j]] & (gh[v] ^ gl[v]);
      uint64_t fh = s.h[v], fl = s.l[v];
      detected |= strobe & (fh ^ fl) & (fh ^ gh[v]);
      possible |= strobe & fh & fl;
    }
  det = detected;
  pdet = possible & ~detected;
}

void run_fault_sim(const Model &model, FaultInput &in, const int32_t *obs, uint64_t *det, uint64_t *pdet) {
  const int32_t n = model.n;

  // Refuse (0,0) anywhere in the good values
  for (int64_t i = 0; i < in.words * n; ++i)
    if ((in.good_h[i] | in.good_l[i]) != ONES)
      fail("good values: word %lld, node %lld has (0,0) in lane %d", wide(i / n), wide(i % n),
           __builtin_ctzll(~(in.good_h[i] | in.good_l[i])));
  check_nodes(model, in.obs_count, obs, "obs");

  // List the observations of each node
  in.obs_start.assign(n + 1, 0);
  in.obs_index.resize(in.obs_count);
  for (int64_t k = 0; k < in.obs_count; ++k) ++in.obs_start[obs[k] + 1];
  for (int32_t i = 0; i < n; ++i) in.obs_start[i + 1] += in.obs_start[i];
  std::vector<int32_t> fill(in.obs_start.begin(), in.obs_start.end() - 1);
  for (int64_t k = 0; k < in.obs_count; ++k) in.obs_index[fill[obs[k]]++] = static_cast<int32_t>(k);

  Failure failure;
#pragma omp parallel num_threads(model.threads)
  {
    std::unique_ptr<Scratch> scratch;

#pragma omp for schedule(dynamic, 64)
    for (int64_t f = 0; f < in.faults; ++f)
      failure.run([&] {
        if (!scratch) scratch = std::make_unique<Scratch>(n, model.depth);
        for (int64_t w = 0; w < in.words; ++w)
          propagate(model, in, f, w, *scratch, det[f * in.words + w], pdet[f * in.words + w]);
      });
  }
  failure.rethrow();
}

// Lanes of one node forced by a group's faults
struct Force {
  int32_t level, at;
  uint64_t any, one;
};

inline void apply(uint64_t *value, const Force &force) {
  value[0] = (value[0] & ~force.any) | force.one;
  value[1] = (value[1] & ~force.any) | (force.any & ~force.one);
}

struct SeqInput {
  int64_t cycles, pis, states, obs_count, faults;
  const int32_t *pi_nodes;
  const uint8_t *pi_h, *pi_l;
  const int32_t *state_src, *state_next, *obs, *fstart, *fnode;
  const uint8_t *fval;

  // Optional start value of one state in each fault's lane: its index in
  // state_src, or -1 for none
  const int32_t *init_state;
  const uint8_t *init_value;

  // Optional strobe of each observation in each cycle; every one is strobed without it
  const uint8_t *obs_mask;

  // Optional pins. A fault that cuts the scan path of some registers leaves every register at or after the last
  // cut of its chain shifting to scan_out unchanged, so a value that a later strobe of the same shift compares is
  // the good one in every faulty machine that the strobes pass. Where the fault's lane holds another known value
  // the fault is detected by cycle settled[c], and where it holds X it takes the good value.
  const int32_t *pin_chain;      // per state: its chain, or -1
  const int32_t *pin_position;   // per state: its place on the chain from scan_in
  const int32_t *pin_distance;   // per state: shifts to scan_out
  int64_t chains;
  const int32_t *chain_obs;      // per chain: the observation of its scan_out
  const int32_t *cut;            // per fault and chain: the first place that shifts to scan_out unchanged
  const int32_t *shift_end;      // per cycle: the last cycle that a value held now can reach by shifting
  const int32_t *settled;        // per cycle: the last compare that a pin taken then relies on

  // Positions in the levelized value array
  std::vector<int32_t> pi_at, state_src_at, state_next_at, obs_at;
};

struct Pin {
  int64_t state;
  int32_t obs, distance;
  uint64_t lanes;
};

struct SeqOutput {
  int32_t *first_det;
  uint8_t *possible, *good_obs_h, *good_obs_l;
};

// One group of up to 63 faults in lanes 1..63, with the good machine in lane 0
void run_group(const Model &model, const SeqInput &in, int64_t first, int64_t count, bool trace,
               std::vector<uint64_t> &value, std::vector<uint64_t> &next, const SeqOutput &out) {
  const int32_t n = model.n;

  // Collect the forced lanes of each node, sources and constants being level 0
  std::vector<Force> forces;
  for (int64_t j = 0; j < count; ++j) {
    uint64_t lane = uint64_t(1) << (j + 1);
    for (int32_t p = in.fstart[first + j]; p < in.fstart[first + j + 1]; ++p) {
      int32_t node = in.fnode[p];
      forces.push_back({model.level[node], model.position[node], lane, in.fval[p] ? lane : 0});
    }
  }
  std::sort(forces.begin(), forces.end(),
            [](const Force &a, const Force &b) { return a.level != b.level ? a.level < b.level : a.at < b.at; });
  std::vector<Force> source_forces, gate_forces;
  for (size_t i = 0; i < forces.size();) {
    Force merged = {forces[i].level, forces[i].at, 0, 0};
    for (; i < forces.size() && forces[i].at == merged.at; ++i) {
      merged.any |= forces[i].any;
      merged.one |= forces[i].one;
    }
    (merged.level > 0 ? gate_forces : source_forces).push_back(merged);
  }
  gate_forces.push_back({model.depth + 1, n, 0, 0});

  // Set constants and put every source at X
  value.resize(2 * static_cast<size_t>(n));
  next.resize(2 * static_cast<size_t>(in.states));
  uint64_t *v = value.data();
  for (int32_t i = 0; i < n; ++i) {
    v[2 * model.position[i]] = model.op[i] == CONST0 ? 0 : ONES;
    v[2 * model.position[i] + 1] = model.op[i] == CONST1 ? 0 : ONES;
  }

  // Start values of single states in the faults' own lanes
  if (in.init_state) {
    for (int64_t j = 0; j < count; ++j) {
      int32_t k = in.init_state[first + j];
      if (k < 0) continue;
      uint64_t lane = uint64_t(1) << (j + 1);
      int32_t x = in.state_src_at[k];
      if (in.init_value[first + j]) {
        v[2 * x] |= lane;
        v[2 * x + 1] &= ~lane;
      } else {
        v[2 * x] &= ~lane;
        v[2 * x + 1] |= lane;
      }
    }
  }

  // Lanes of each chain register that its pins reach
  std::vector<Pin> pins;
  if (in.pin_chain) {
    for (int64_t k = 0; k < in.states; ++k) {
      int32_t chain = in.pin_chain[k];
      if (chain < 0) continue;
      uint64_t reached = 0;
      for (int64_t j = 0; j < count; ++j)
        if (in.pin_position[k] >= in.cut[(first + j) * in.chains + chain]) reached |= uint64_t(1) << (j + 1);
      if (reached) pins.push_back({k, in.chain_obs[chain], in.pin_distance[k], reached});
    }
  }

  const uint64_t lanes = count == LANES_PER_GROUP ? ~uint64_t(1) : (uint64_t(1) << (count + 1)) - 2;
  uint64_t active = lanes, maybe = 0;
  for (int64_t c = 0; c < in.cycles; ++c) {
    if (active == 0 && !trace) break;

    // Drive the inputs
    for (int64_t q = 0; q < in.pis; ++q) {
      int32_t x = in.pi_at[q];
      v[2 * x] = in.pi_h[c * in.pis + q] ? ONES : 0;
      v[2 * x + 1] = in.pi_l[c * in.pis + q] ? ONES : 0;
    }

    // Pin the states that a later strobe of this shift compares
    for (const Pin &pin : pins) {
      int64_t t = c + pin.distance;
      if (t > in.shift_end[c] || t >= in.cycles) continue;
      if (in.obs_mask && !in.obs_mask[t * in.obs_count + pin.obs]) continue;
      uint64_t *x = v + 2 * in.state_src_at[pin.state];
      if (((x[0] ^ x[1]) & 1) == 0) continue;
      uint64_t good = (x[0] & 1) ? ONES : 0;
      uint64_t wrong = (x[0] ^ x[1]) & (x[0] ^ good) & pin.lanes & active;
      for (; wrong; wrong &= wrong - 1) {
        int lane = __builtin_ctzll(wrong);
        out.first_det[first + lane - 1] = in.settled[c];
        active &= ~(uint64_t(1) << lane);
      }
      x[0] = (x[0] & ~pin.lanes) | (good & pin.lanes);
      x[1] = (x[1] & ~pin.lanes) | (~good & pin.lanes);
    }
    for (const Force &force : source_forces) apply(v + 2 * force.at, force);

    // Evaluate level by level, forcing each level before the next one reads it
    const Force *force = gate_forces.data();
    for (int32_t lv = 1; lv <= model.depth; ++lv) {
      for (int32_t r = model.level_runs[lv]; r < model.level_runs[lv + 1]; ++r) evaluate_run(model, model.runs[r], v);
      for (; force->level == lv; ++force) apply(v + 2 * force->at, *force);
    }

    // Strobe the observations
    for (int64_t k = 0; k < in.obs_count; ++k) {
      int32_t x = in.obs_at[k];
      uint64_t h = v[2 * x], l = v[2 * x + 1];
      if (trace) {
        out.good_obs_h[c * in.obs_count + k] = h & 1;
        out.good_obs_l[c * in.obs_count + k] = l & 1;
      }
      if (in.obs_mask && !in.obs_mask[c * in.obs_count + k]) continue;
      if (((h ^ l) & 1) == 0) continue;
      uint64_t good = (h & 1) ? ONES : 0;
      uint64_t hit = (h ^ l) & (h ^ good) & active;
      maybe |= h & l & lanes;
      for (; hit; hit &= hit - 1) {
        int lane = __builtin_ctzll(hit);
        out.first_det[first + lane - 1] = static_cast<int32_t>(c);
        active &= ~(uint64_t(1) << lane);
      }
    }

    // Clock the state
    for (int64_t k = 0; k < in.states; ++k) {
      next[2 * k] = v[2 * in.state_next_at[k]];
      next[2 * k + 1] = v[2 * in.state_next_at[k] + 1];
    }
    for (int64_t k = 0; k < in.states; ++k) {
      v[2 * in.state_src_at[k]] = next[2 * k];
      v[2 * in.state_src_at[k] + 1] = next[2 * k + 1];
    }
  }

  for (int64_t j = 0; j < count; ++j)
    out.possible[first + j] = out.first_det[first + j] < 0 && ((maybe >> (j + 1)) & 1);
}

void check_sequence(const Model &model, const SeqInput &in) {
  if (in.cycles < 0) fail("cycle count %lld is negative", wide(in.cycles));
  check_nodes(model, in.pis, in.pi_nodes, "pi_nodes");
  check_nodes(model, in.states, in.state_src, "state_src");
  check_nodes(model, in.states, in.state_next, "state_next");
  check_nodes(model, in.obs_count, in.obs, "obs");

  // Require distinct sources for inputs and state
  std::vector<uint8_t> role(model.n, 0);
  for (int64_t q = 0; q < in.pis; ++q) {
    int32_t x = in.pi_nodes[q];
    if (model.op[x] != SOURCE) fail("pi_nodes[%lld] = %d is a %s, not a SOURCE", wide(q), x, OP_NAMES[model.op[x]]);
    if (role[x]) fail("pi_nodes[%lld] = %d is listed twice", wide(q), x);
    role[x] = 1;
  }
  for (int64_t k = 0; k < in.states; ++k) {
    int32_t x = in.state_src[k];
    if (model.op[x] != SOURCE) fail("state_src[%lld] = %d is a %s, not a SOURCE", wide(k), x, OP_NAMES[model.op[x]]);
    if (role[x] == 1) fail("state_src[%lld] = %d is also an input", wide(k), x);
    if (role[x] == 2) fail("state_src[%lld] = %d is listed twice", wide(k), x);
    role[x] = 2;
  }

  // Check the input rails
  for (int64_t i = 0; i < in.cycles * in.pis; ++i) {
    if (in.pi_h[i] > 1 || in.pi_l[i] > 1)
      fail("input rails at cycle %lld, input %lld are not 0 or 1", wide(i / in.pis), wide(i % in.pis));
    if (!in.pi_h[i] && !in.pi_l[i])
      fail("input value (0,0) at cycle %lld, input %lld", wide(i / in.pis), wide(i % in.pis));
  }
}

void run_seq_sim(const Model &model, SeqInput &in, const SeqOutput &out) {
  check_sequence(model, in);
  auto positions = [&](int64_t count, const int32_t *nodes) {
    std::vector<int32_t> at(count);
    for (int64_t i = 0; i < count; ++i) at[i] = model.position[nodes[i]];
    return at;
  };
  in.pi_at = positions(in.pis, in.pi_nodes);
  in.state_src_at = positions(in.states, in.state_src);
  in.state_next_at = positions(in.states, in.state_next);
  in.obs_at = positions(in.obs_count, in.obs);
  std::fill(out.first_det, out.first_det + in.faults, -1);
  std::fill(out.possible, out.possible + in.faults, 0);

  // Group 0 never stops early and writes the good trace, since lane 0 is the same in every group
  int64_t groups = std::max<int64_t>(1, (in.faults + LANES_PER_GROUP - 1) / LANES_PER_GROUP);
  Failure failure;
#pragma omp parallel num_threads(model.threads)
  {
    std::vector<uint64_t> value, next;

#pragma omp for schedule(dynamic, 1)
    for (int64_t g = 0; g < groups; ++g)
      failure.run([&] {
        int64_t first = g * LANES_PER_GROUP;
        int64_t count = std::min<int64_t>(LANES_PER_GROUP, in.faults - first);
        run_group(model, in, first, count, g == 0, value, next, out);
      });
  }
  failure.rethrow();
}

}  // namespace

extern "C" {

void *fs_model_new(int64_t n, const uint8_t *op, int64_t start_length, const int32_t *start, int64_t fanin_length,
                   const int32_t *fanin, int threads, char *err, int errlen) {
  Model *model = nullptr;
  guarded(err, errlen,
          [&] { model = build_model(n, op, start_length, start, fanin_length, fanin, threads).release(); });
  return model;
}

void fs_model_free(void *model) { delete static_cast<Model *>(model); }

int fs_model_depth(const void *model) { return static_cast<const Model *>(model)->depth; }

int fs_good_sim(const void *handle, int64_t words, const uint64_t *src_h, const uint64_t *src_l, uint64_t *h,
                uint64_t *l, char *err, int errlen) {
  return guarded(err, errlen, [&] {
    if (words < 0) fail("word count %lld is negative", wide(words));
    run_good_sim(*static_cast<const Model *>(handle), words, src_h, src_l, h, l);
  });
}

int fs_fault_sim(const void *handle, int64_t words, const uint64_t *good_h, const uint64_t *good_l,
                 int64_t fstart_length, const int32_t *fstart, int64_t fnode_length, const int32_t *fnode,
                 int64_t fval_length, const uint8_t *fval, int64_t obs_count, const int32_t *obs,
                 const uint64_t *obs_valid, uint64_t *det, uint64_t *pdet, char *err, int errlen) {
  return guarded(err, errlen, [&] {
    const Model &model = *static_cast<const Model *>(handle);
    if (words < 0) fail("word count %lld is negative", wide(words));
    check_faults(model, fstart_length, fstart, fnode_length, fnode, fval_length, fval);
    FaultInput in{words, fstart_length - 1, obs_count, good_h, good_l, fstart, fnode, fval, obs_valid, {}, {}};
    run_fault_sim(model, in, obs, det, pdet);
  });
}

int fs_seq_sim(const void *handle, int64_t cycles, int64_t pis, const int32_t *pi_nodes, const uint8_t *pi_h,
               const uint8_t *pi_l, int64_t states, const int32_t *state_src, const int32_t *state_next,
               int64_t obs_count, const int32_t *obs, int64_t fstart_length, const int32_t *fstart,
               int64_t fnode_length, const int32_t *fnode, int64_t fval_length, const uint8_t *fval,
               const int32_t *init_state, const uint8_t *init_value, const uint8_t *obs_mask,
               const int32_t *pin_chain, const int32_t *pin_position, const int32_t *pin_distance, int64_t chains,
               const int32_t *chain_obs, const int32_t *cut, const int32_t *shift_end, const int32_t *settled,
               int32_t *first_det, uint8_t *possible,
               uint8_t *good_obs_h, uint8_t *good_obs_l, char *err, int errlen) {
  return guarded(err, errlen, [&] {
    const Model &model = *static_cast<const Model *>(handle);
    check_faults(model, fstart_length, fstart, fnode_length, fnode, fval_length, fval);
    if (init_state) {
      for (int64_t j = 0; j + 1 < fstart_length; ++j) {
        if (init_state[j] < -1 || init_state[j] >= states)
          fail("init_state[%lld] = %d is not a state index or -1", wide(j), init_state[j]);
        if (init_value[j] > 1) fail("init_value[%lld] is not 0 or 1", wide(j));
      }
    }
    if (obs_mask) {
      for (int64_t i = 0; i < cycles * obs_count; ++i)
        if (obs_mask[i] > 1) fail("obs_mask at cycle %lld, observation %lld is not 0 or 1", wide(i / obs_count),
                                  wide(i % obs_count));
    }
    if (pin_chain) {
      if (!pin_position || !pin_distance || !chain_obs || !cut || !shift_end || !settled)
        fail("pins need every one of their arrays");
      for (int64_t k = 0; k < states; ++k) {
        if (pin_chain[k] < -1 || pin_chain[k] >= chains)
          fail("pin_chain[%lld] = %d is not a chain or -1", wide(k), pin_chain[k]);
        if (pin_chain[k] >= 0 && (pin_position[k] < 0 || pin_distance[k] < 0))
          fail("state %lld has a negative place on its chain", wide(k));
      }
      for (int64_t chain = 0; chain < chains; ++chain)
        if (chain_obs[chain] < 0 || chain_obs[chain] >= obs_count)
          fail("chain_obs[%lld] = %d is not an observation", wide(chain), chain_obs[chain]);
      for (int64_t j = 0; j < (fstart_length - 1) * chains; ++j)
        if (cut[j] < 0) fail("cut[%lld] = %d is negative", wide(j), cut[j]);
      for (int64_t c = 0; c < cycles; ++c)
        if (shift_end[c] < c || settled[c] < 0) fail("shift_end or settled at cycle %lld is out of range", wide(c));
    }
    SeqInput in{cycles, pis, states, obs_count, fstart_length - 1, pi_nodes, pi_h, pi_l, state_src, state_next,
                obs, fstart, fnode, fval, init_state, init_value, obs_mask, pin_chain, pin_position, pin_distance,
                chains, chain_obs, cut, shift_end, settled, {}, {}, {}, {}};
    run_seq_sim(model, in, {first_det, possible, good_obs_h, good_obs_l});
  });
}
}
