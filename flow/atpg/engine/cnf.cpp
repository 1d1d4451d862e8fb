#include <algorithm>

#include "model.h"

namespace {

const int TRUE_LIT = 1;
const int FALSE_LIT = -1;

struct Builder {
  Cnf &cnf;

  int fresh() { return ++cnf.variables; }

  void clause(std::initializer_list<int> literals) {
    cnf.literals.insert(cnf.literals.end(), literals);
    cnf.literals.push_back(0);
    ++cnf.clauses;
  }

  int conj(std::vector<int> &literals) {
    size_t kept = 0;
    for (int lit : literals) {
      if (lit == FALSE_LIT) return FALSE_LIT;
      if (lit != TRUE_LIT) literals[kept++] = lit;
    }
    literals.resize(kept);
    std::sort(literals.begin(), literals.end());
    literals.erase(std::unique(literals.begin(), literals.end()), literals.end());
    for (size_t i = 1; i < literals.size(); ++i)
      if (literals[i] == -literals[i - 1]) return FALSE_LIT;
    if (literals.empty()) return TRUE_LIT;
    if (literals.size() == 1) return literals[0];
    int y = fresh();
    for (int lit : literals) clause({-y, lit});
    for (int lit : literals) cnf.literals.push_back(-lit);
    cnf.literals.push_back(y);
    cnf.literals.push_back(0);
    ++cnf.clauses;
    return y;
  }

  int disj(std::vector<int> &literals) {
    for (int &lit : literals) lit = -lit;
    return -conj(literals);
  }

  int conj2(int a, int b) {
    std::vector<int> l{a, b};
    return conj(l);
  }

  int disj2(int a, int b) {
    std::vector<int> l{a, b};
    return disj(l);
  }
};

struct State {
  std::vector<int> stamp_cone, stamp_support;
  std::vector<int> zero_good, one_good, zero_bad, one_bad;
  int generation = 0;
};

State state;

// Dual-rail gate: each node has an "is 0" and an "is 1" literal, both false
// meaning X. The zero and one arrays give the fanins' literals.
void encode_gate(Builder &b, const Model &model, int node, const std::vector<int> &zero_in,
                 const std::vector<int> &one_in, int &zero, int &one) {
  Op op = (Op)model.op[node];
  std::vector<int> z(zero_in), o(one_in);
  switch (op) {
    case OP_BUF: zero = z[0]; one = o[0]; return;
    case OP_NOT: zero = o[0]; one = z[0]; return;
    case OP_AND: one = b.conj(o); zero = b.disj(z); return;
    case OP_NAND: zero = b.conj(o); one = b.disj(z); return;
    case OP_OR: one = b.disj(o); zero = b.conj(z); return;
    case OP_NOR: zero = b.disj(o); one = b.conj(z); return;
    case OP_XOR:
    case OP_XNOR: {
      int differ = b.disj2(b.conj2(o[0], z[1]), b.conj2(z[0], o[1]));
      int same = b.disj2(b.conj2(z[0], z[1]), b.conj2(o[0], o[1]));
      if (op == OP_XOR) { one = differ; zero = same; }
      else { one = same; zero = differ; }
      return;
    }
    default: zero = one = FALSE_LIT; return;
  }
}

}  // namespace

// Modes: 0 detection with X sources held at X, 1 detection with X sources
// as free binary inputs, 2 activation alone (a site of the fault at the
// opposite of its stuck value) with X sources free. Every site takes the
// stuck value in the faulty copy, and any one of them may activate it.
int build_cnf(const Model &model, int fault, int mode, int fixed_input, int fixed_value, int observe_limit, Cnf &cnf) {
  int nodes = model.nodes();
  if ((int)state.stamp_cone.size() != nodes) {
    state.stamp_cone.assign(nodes, 0);
    state.stamp_support.assign(nodes, 0);
    state.zero_good.assign(nodes, 0);
    state.one_good.assign(nodes, 0);
    state.zero_bad.assign(nodes, 0);
    state.one_bad.assign(nodes, 0);
  }
  int gen = ++state.generation;
  cnf = Cnf();
  Builder b{cnf};
  b.fresh();
  b.clause({TRUE_LIT});
  std::vector<int> sites(model.sites_begin(fault), model.sites_end(fault));
  auto is_site = [&](int node) { return std::find(sites.begin(), sites.end(), node) != sites.end(); };
  int stuck = model.fault_value[fault];

  // FANOUT CONE
  std::vector<int> cone;
  if (mode != 2) {
    for (int site : sites) {
      cone.push_back(site);
      state.stamp_cone[site] = gen;
    }
    for (size_t i = 0; i < cone.size(); ++i) {
      int node = cone[i];
      for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; ++k) {
        int next = model.fanout[k];
        if (state.stamp_cone[next] != gen) {
          state.stamp_cone[next] = gen;
          cone.push_back(next);
        }
      }
    }

    // A site with a wide fanout gives a large instance that the solver
    // wanders in, so the first call keeps only the part of the cone that
    // reaches the nearest observe points, in breadth-first order.
    int reached = 0;
    for (int node : cone)
      if (model.is_observe[node]) ++reached;
    cnf.partial = observe_limit > 0 && reached > observe_limit;
    if (cnf.partial) {
      std::vector<int> kept;
      int gen_kept = ++state.generation;
      for (int node : cone) {
        if (!model.is_observe[node]) continue;
        state.stamp_support[node] = gen_kept;
        kept.push_back(node);
        if ((int)kept.size() == observe_limit) break;
      }
      for (size_t i = 0; i < kept.size(); ++i) {
        int node = kept[i];
        if (is_site(node)) continue;
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; ++k) {
          int prev = model.fanin[k];
          if (state.stamp_cone[prev] == gen && state.stamp_support[prev] != gen_kept) {
            state.stamp_support[prev] = gen_kept;
            kept.push_back(prev);
          }
        }
      }
      gen = ++state.generation;
      for (int node : kept) state.stamp_cone[node] = gen;
      cone.swap(kept);
    }
    std::sort(cone.begin(), cone.end());
  }

  // FANIN SUPPORT
  std::vector<int> support(sites);
  for (int site : sites) state.stamp_support[site] = gen;
  for (int node : cone)
    if (state.stamp_support[node] != gen) {
      state.stamp_support[node] = gen;
      support.push_back(node);
    }
  for (size_t i = 0; i < support.size(); ++i) {
    int node = support[i];
    for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; ++k) {
      int prev = model.fanin[k];
      if (state.stamp_support[prev] != gen) {
        state.stamp_support[prev] = gen;
        support.push_back(prev);
      }
    }
  }
  std::sort(support.begin(), support.end());

  // GOOD MACHINE
  std::vector<int> zero_in, one_in;
  for (int node : support) {
    Op op = (Op)model.op[node];
    int &zero = state.zero_good[node], &one = state.one_good[node];
    if (op == OP_PI || op == OP_PPI) {
      int input = model.input_of_node[node];
      if (input == fixed_input) {
        one = fixed_value ? TRUE_LIT : FALSE_LIT;
        zero = -one;
      } else {
        one = b.fresh();
        zero = -one;
        cnf.inputs.push_back(input);
        cnf.inputs.push_back(one);
      }
    } else if (op == OP_X) {
      if (mode == 0) zero = one = FALSE_LIT;
      else { one = b.fresh(); zero = -one; }
    } else if (op == OP_CONST0) {
      zero = TRUE_LIT; one = FALSE_LIT;
    } else if (op == OP_CONST1) {
      zero = FALSE_LIT; one = TRUE_LIT;
    } else {
      zero_in.clear(); one_in.clear();
      for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; ++k) {
        zero_in.push_back(state.zero_good[model.fanin[k]]);
        one_in.push_back(state.one_good[model.fanin[k]]);
      }
      encode_gate(b, model, node, zero_in, one_in, zero, one);
    }
  }
  for (int site : sites) cnf.literals.push_back(stuck ? state.zero_good[site] : state.one_good[site]);
  cnf.literals.push_back(0);
  ++cnf.clauses;
  if (mode == 2) return 0;

  // FAULTY MACHINE AND DETECTION
  std::vector<int> detect;
  for (int node : cone) {
    int &zero = state.zero_bad[node], &one = state.one_bad[node];
    if (is_site(node)) {
      one = stuck ? TRUE_LIT : FALSE_LIT;
      zero = -one;
    } else {
      zero_in.clear(); one_in.clear();
      for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; ++k) {
        int prev = model.fanin[k];
        bool bad = state.stamp_cone[prev] == gen;
        zero_in.push_back(bad ? state.zero_bad[prev] : state.zero_good[prev]);
        one_in.push_back(bad ? state.one_bad[prev] : state.one_good[prev]);
      }
      encode_gate(b, model, node, zero_in, one_in, zero, one);
    }
    if (model.is_observe[node]) {
      int differ = b.disj2(b.conj2(state.one_good[node], zero), b.conj2(state.zero_good[node], one));
      if (differ != FALSE_LIT) detect.push_back(differ);
    }
  }
  for (int lit : detect) cnf.literals.push_back(lit);
  cnf.literals.push_back(0);
  ++cnf.clauses;
  return 0;
}
