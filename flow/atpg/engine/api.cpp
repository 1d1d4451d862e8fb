#include <cstdio>
#include <cstring>

#include "model.h"

namespace {
Cnf last_cnf;

uint64_t valid_mask(int count) { return count >= 64 ? ~0ull : ((1ull << count) - 1); }
}  // namespace

extern "C" {

void *atpg_open(const char *path, char *error, int size) {
  Model *model = new Model();
  std::string message;
  if (!load_model(path, *model, message)) {
    snprintf(error, size, "%s", message.c_str());
    delete model;
    return nullptr;
  }
  return model;
}

void atpg_close(void *handle) { delete (Model *)handle; }

void atpg_sizes(void *handle, long *out) {
  const Model &m = *(Model *)handle;
  out[0] = m.nodes();
  out[1] = (long)m.pi_node.size();
  out[2] = (long)m.po_node.size();
  out[3] = (long)m.cell_ppi.size();
  out[4] = (long)m.x_node.size();
  out[5] = (long)m.fault_node.size();
  out[6] = (long)m.observe.size();
}

// Expected values at the observe points (po order, then cells), one
// character per point and pattern.
int atpg_good(void *handle, const uint8_t *patterns, int count, char *out) {
  const Model &m = *(Model *)handle;
  if (count < 1 || count > 64) return -1;
  std::vector<Rail> value;
  good_sim(m, patterns, count, value);
  size_t width = m.observe.size();
  for (size_t i = 0; i < width; ++i) {
    const Rail &r = value[m.observe[i]];
    for (int p = 0; p < count; ++p)
      out[(size_t)p * width + i] = (r.one >> p) & 1 ? '1' : (r.zero >> p) & 1 ? '0' : 'X';
  }
  return 0;
}

int atpg_fsim(void *handle, const uint8_t *patterns, int count, int faults, const int *list, uint64_t *detected,
              uint64_t *possibly, int threads) {
  const Model &m = *(Model *)handle;
  if (count < 1 || count > 64) return -1;
  std::vector<Rail> value;
  good_sim(m, patterns, count, value);
  fault_sim(m, value, valid_mask(count), list, faults, detected, possibly, threads);
  return 0;
}

int atpg_fsim_brute(void *handle, const uint8_t *patterns, int count, int faults, const int *list, uint64_t *detected,
                    uint64_t *possibly) {
  const Model &m = *(Model *)handle;
  if (count < 1 || count > 64) return -1;
  std::vector<Rail> value;
  good_sim(m, patterns, count, value);
  for (int i = 0; i < faults; ++i) fault_sim_brute(m, value, valid_mask(count), list[i], detected[i], possibly[i]);
  return 0;
}

// X bits at the observe points traced back through X-valued nodes to the X
// sources that reach them. A bit reached from sources of several groups
// counts once in each group.
int atpg_xtrace(void *handle, const uint8_t *patterns, int count, const int *group_of_source, int groups,
                long *xbits, long *group_bits, long *untraced, long *source_bits) {
  const Model &m = *(Model *)handle;
  if (count < 1 || count > 64 || groups < 1 || groups > 64) return -1;
  std::vector<Rail> value;
  good_sim(m, patterns, count, value);
  uint64_t valid = valid_mask(count);
  std::vector<uint64_t> seen(m.nodes(), 0);
  std::vector<int> touched;
  std::vector<std::pair<int, uint64_t>> stack;
  for (int node : m.observe) {
    uint64_t xmask = ~(value[node].zero | value[node].one) & valid;
    if (!xmask) continue;
    uint64_t reached[64] = {0};
    stack.assign(1, {node, xmask});
    while (!stack.empty()) {
      auto [u, mask] = stack.back();
      stack.pop_back();
      mask &= ~(value[u].zero | value[u].one) & ~seen[u];
      if (!mask) continue;
      if (!seen[u]) touched.push_back(u);
      seen[u] |= mask;
      if (m.op[u] == OP_X) {
        int source = m.x_index[u];
        source_bits[source] += __builtin_popcountll(mask);
        reached[group_of_source[source]] |= mask;
        continue;
      }
      for (int k = m.fanin_start[u]; k < m.fanin_start[u + 1]; ++k) stack.push_back({m.fanin[k], mask});
    }
    for (int u : touched) seen[u] = 0;
    touched.clear();
    uint64_t any = 0;
    for (int g = 0; g < groups; ++g) {
      any |= reached[g];
      for (uint64_t bits = reached[g]; bits; bits &= bits - 1) ++group_bits[__builtin_ctzll(bits) * groups + g];
    }
    for (uint64_t bits = xmask; bits; bits &= bits - 1) ++xbits[__builtin_ctzll(bits)];
    for (uint64_t bits = xmask & ~any; bits; bits &= bits - 1) ++untraced[__builtin_ctzll(bits)];
  }
  return 0;
}

// Returns 1 when the cone was cut down to observe_limit observe points, so
// that an UNSAT answer proves nothing.
int atpg_cnf(void *handle, int fault, int mode, int fixed_input, int fixed_value, int observe_limit) {
  const Model &m = *(Model *)handle;
  if (fault < 0 || fault >= (int)m.fault_node.size() || mode < 0 || mode > 2) return -1;
  build_cnf(m, fault, mode, fixed_input, fixed_value, observe_limit, last_cnf);
  return last_cnf.partial ? 1 : 0;
}

int atpg_cnf_variables() { return last_cnf.variables; }

const int *atpg_cnf_literals(long *count) {
  *count = (long)last_cnf.literals.size();
  return last_cnf.literals.data();
}

const int *atpg_cnf_inputs(long *count) {
  *count = (long)last_cnf.inputs.size();
  return last_cnf.inputs.data();
}

int atpg_cnf_write(const char *path) {
  FILE *file = fopen(path, "w");
  if (!file) return -1;
  fprintf(file, "p cnf %d %d\n", last_cnf.variables, last_cnf.clauses);
  bool start = true;
  for (int lit : last_cnf.literals) {
    if (lit == 0) {
      fputs(start ? "0\n" : " 0\n", file);
      start = true;
    } else {
      fprintf(file, start ? "%d" : " %d", lit);
      start = false;
    }
  }
  return fclose(file) == 0 ? 0 : -1;
}
}
