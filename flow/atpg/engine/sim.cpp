#include <algorithm>
#include <atomic>
#include <queue>
#include <thread>

#include "model.h"

static inline Rail rail_and(const Model &model, int node, const Rail *value) {
  Rail out{0, ~0ull};
  for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; ++k) {
    const Rail &in = value[model.fanin[k]];
    out.zero |= in.zero;
    out.one &= in.one;
  }
  return out;
}

static inline Rail rail_or(const Model &model, int node, const Rail *value) {
  Rail out{~0ull, 0};
  for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; ++k) {
    const Rail &in = value[model.fanin[k]];
    out.zero &= in.zero;
    out.one |= in.one;
  }
  return out;
}

Rail eval_node(const Model &model, int node, const Rail *value) {
  const int *in = &model.fanin[model.fanin_start[node]];
  switch (model.op[node]) {
    case OP_BUF: return value[in[0]];
    case OP_NOT: return Rail{value[in[0]].one, value[in[0]].zero};
    case OP_AND: return rail_and(model, node, value);
    case OP_NAND: { Rail r = rail_and(model, node, value); return Rail{r.one, r.zero}; }
    case OP_OR: return rail_or(model, node, value);
    case OP_NOR: { Rail r = rail_or(model, node, value); return Rail{r.one, r.zero}; }
    case OP_XOR:
    case OP_XNOR: {
      const Rail &a = value[in[0]], &b = value[in[1]];
      Rail r{(a.zero & b.zero) | (a.one & b.one), (a.one & b.zero) | (a.zero & b.one)};
      return model.op[node] == OP_XOR ? r : Rail{r.one, r.zero};
    }
    case OP_CONST0: return Rail{~0ull, 0};
    case OP_CONST1: return Rail{0, ~0ull};
    default: return Rail{0, 0};
  }
}

// Patterns come pattern-major, one byte (0 or 1) per pattern input.
void good_sim(const Model &model, const uint8_t *patterns, int count, std::vector<Rail> &value) {
  int nodes = model.nodes(), inputs = model.inputs();
  value.assign(nodes, Rail{0, 0});
  for (int node = 0; node < nodes; ++node) {
    int input = model.input_of_node[node];
    if (input >= 0) {
      uint64_t ones = 0;
      for (int p = 0; p < count; ++p)
        if (patterns[(size_t)p * inputs + input]) ones |= 1ull << p;
      value[node] = Rail{~ones, ones};
    } else if (model.op[node] == OP_X) {
      value[node] = Rail{0, 0};
    } else {
      value[node] = eval_node(model, node, value.data());
    }
  }
}

// FAULT SIMULATION
namespace {

struct Scratch {
  std::vector<Rail> faulty;
  std::vector<uint8_t> changed;
  std::vector<uint8_t> queued;
  std::vector<uint8_t> pinned;
  std::vector<int> touched;
  std::priority_queue<int, std::vector<int>, std::greater<int>> heap;

  explicit Scratch(int nodes) : faulty(nodes), changed(nodes, 0), queued(nodes, 0), pinned(nodes, 0) {}
};

inline void compare(const Rail &good, const Rail &bad, uint64_t valid, uint64_t &detected, uint64_t &possibly) {
  detected |= ((good.one & bad.zero) | (good.zero & bad.one)) & valid;
  possibly |= ((good.zero | good.one) ^ (bad.zero | bad.one)) & valid;
}

// The faulty machine differs from the good one only in the fanout cones of
// the fault's sites, so only nodes whose value changed are stored and their
// fanout is evaluated in node order, which is topological. A site stays at
// the stuck value even where another site's effect reaches it.
void propagate(const Model &model, const std::vector<Rail> &good, uint64_t valid, int fault, Scratch &scratch,
               uint64_t &detected, uint64_t &possibly) {
  detected = possibly = 0;
  Rail stuck = model.fault_value[fault] ? Rail{0, ~0ull} : Rail{~0ull, 0};
  const int *first_site = model.sites_begin(fault), *last_site = model.sites_end(fault);
  bool active = false;
  for (const int *s = first_site; s != last_site; ++s) {
    const Rail &g = good[*s];
    if ((((g.zero ^ stuck.zero) | (g.one ^ stuck.one)) & valid) != 0) active = true;
  }
  if (!active) return;

  std::vector<Rail> &faulty = scratch.faulty;
  auto value_of = [&](int node) -> const Rail & { return scratch.changed[node] ? faulty[node] : good[node]; };
  for (const int *s = first_site; s != last_site; ++s) scratch.pinned[*s] = 1;
  for (const int *s = first_site; s != last_site; ++s) {
    int site = *s;
    const Rail &g = good[site];
    if ((((g.zero ^ stuck.zero) | (g.one ^ stuck.one)) & valid) == 0) continue;
    faulty[site] = stuck;
    scratch.changed[site] = 1;
    scratch.touched.push_back(site);
    if (model.is_observe[site]) compare(g, stuck, valid, detected, possibly);
    for (int k = model.fanout_start[site]; k < model.fanout_start[site + 1]; ++k) {
      int next = model.fanout[k];
      if (!scratch.queued[next]) {
        scratch.queued[next] = 1;
        scratch.heap.push(next);
        scratch.touched.push_back(next);
      }
    }
  }

  Rail local[64];
  std::vector<Rail> wide;
  while (!scratch.heap.empty()) {
    int node = scratch.heap.top();
    scratch.heap.pop();
    if (scratch.pinned[node]) continue;
    int begin = model.fanin_start[node], end = model.fanin_start[node + 1];
    int width = end - begin;
    Rail *inputs = local;
    if (width > 64) {
      wide.resize(width);
      inputs = wide.data();
    }

    // evaluate on a private copy of the fanin values
    Rail out;
    {
      Op op = (Op)model.op[node];
      const int *in = &model.fanin[begin];
      for (int i = 0; i < width; ++i) inputs[i] = value_of(in[i]);
      switch (op) {
        case OP_BUF: out = inputs[0]; break;
        case OP_NOT: out = Rail{inputs[0].one, inputs[0].zero}; break;
        case OP_AND: case OP_NAND: case OP_OR: case OP_NOR: {
          bool conj = op == OP_AND || op == OP_NAND;
          Rail r = conj ? Rail{0, ~0ull} : Rail{~0ull, 0};
          for (int i = 0; i < width; ++i) {
            if (conj) { r.zero |= inputs[i].zero; r.one &= inputs[i].one; }
            else { r.zero &= inputs[i].zero; r.one |= inputs[i].one; }
          }
          out = (op == OP_NAND || op == OP_NOR) ? Rail{r.one, r.zero} : r;
          break;
        }
        case OP_XOR: case OP_XNOR: {
          const Rail &a = inputs[0], &b = inputs[1];
          Rail r{(a.zero & b.zero) | (a.one & b.one), (a.one & b.zero) | (a.zero & b.one)};
          out = op == OP_XOR ? r : Rail{r.one, r.zero};
          break;
        }
        default: out = eval_node(model, node, good.data()); break;
      }
    }

    const Rail &gv = good[node];
    if ((((gv.zero ^ out.zero) | (gv.one ^ out.one)) & valid) == 0) continue;
    faulty[node] = out;
    scratch.changed[node] = 1;
    if (model.is_observe[node]) compare(gv, out, valid, detected, possibly);
    for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; ++k) {
      int next = model.fanout[k];
      if (!scratch.queued[next]) {
        scratch.queued[next] = 1;
        scratch.heap.push(next);
        scratch.touched.push_back(next);
      }
    }
  }
  for (int node : scratch.touched) scratch.changed[node] = scratch.queued[node] = 0;
  scratch.touched.clear();
  for (const int *s = first_site; s != last_site; ++s) scratch.pinned[*s] = 0;
  possibly &= ~detected;
}

}  // namespace

// Faults are handed out in chunks from a shared counter, and every result is
// written to the fault's own slot, so the outcome does not depend on which
// thread took which chunk.
void fault_sim(const Model &model, const std::vector<Rail> &good, uint64_t valid, const int *faults, int count,
               uint64_t *detected, uint64_t *possibly, int threads) {
  std::atomic<int> next{0};
  const int chunk = 256;
  auto worker = [&]() {
    Scratch scratch(model.nodes());
    for (;;) {
      int first = next.fetch_add(chunk);
      if (first >= count) break;
      int last = std::min(count, first + chunk);
      for (int i = first; i < last; ++i) propagate(model, good, valid, faults[i], scratch, detected[i], possibly[i]);
    }
  };
  threads = std::max(1, threads);
  if (threads == 1 || count < 2 * chunk) {
    worker();
    return;
  }
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; ++t) pool.emplace_back(worker);
  for (auto &thread : pool) thread.join();
}

// Whole-model re-simulation with the fault forced at its sites, as a
// reference.
void fault_sim_brute(const Model &model, const std::vector<Rail> &good, uint64_t valid, int fault,
                     uint64_t &detected, uint64_t &possibly) {
  std::vector<Rail> value(good);
  const int *first_site = model.sites_begin(fault), *last_site = model.sites_end(fault);
  int start = *std::min_element(first_site, last_site);
  Rail stuck = model.fault_value[fault] ? Rail{0, ~0ull} : Rail{~0ull, 0};
  for (int node = start; node < model.nodes(); ++node) {
    if (std::find(first_site, last_site, node) != last_site) value[node] = stuck;
    else if (model.input_of_node[node] < 0 && model.op[node] != OP_X) value[node] = eval_node(model, node, value.data());
  }
  detected = possibly = 0;
  for (int node : model.observe) compare(good[node], value[node], valid, detected, possibly);
  possibly &= ~detected;
}
