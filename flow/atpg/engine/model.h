#pragma once

#include <cstdint>
#include <string>
#include <vector>

enum Op : uint8_t { OP_PI, OP_PPI, OP_CONST0, OP_CONST1, OP_X, OP_BUF, OP_NOT, OP_AND, OP_OR, OP_NAND, OP_NOR, OP_XOR, OP_XNOR };

// Values are kept in dual rail: bit p of zero is set when pattern p is 0,
// bit p of one when it is 1, neither when it is X.
struct Rail {
  uint64_t zero = 0;
  uint64_t one = 0;
};

struct Model {
  std::string level;
  std::vector<uint8_t> op;
  std::vector<int> fanin_start, fanin;    // CSR
  std::vector<int> fanout_start, fanout;  // CSR
  std::vector<int> pi_node, po_node, x_node;
  std::vector<int> cell_ppi, cell_ppo;
  std::vector<int> fault_node;
  std::vector<uint8_t> fault_value;
  std::vector<int> site_start, site;      // CSR: every node a fault forces, its own node first
  std::vector<int> observe;               // po nodes, then ppo nodes
  std::vector<uint8_t> is_observe;
  std::vector<int> input_of_node;         // pattern input index for PI and PPI nodes, else -1
  std::vector<int> x_index;               // x source index per node, else -1

  int nodes() const { return (int)op.size(); }
  int inputs() const { return (int)(pi_node.size() + cell_ppi.size()); }
  const int *sites_begin(int fault) const { return &site[site_start[fault]]; }
  const int *sites_end(int fault) const { return site.data() + site_start[fault + 1]; }
};

bool load_model(const char *path, Model &model, std::string &error);

// SIMULATION
void good_sim(const Model &model, const uint8_t *patterns, int count, std::vector<Rail> &value);
Rail eval_node(const Model &model, int node, const Rail *value);
void fault_sim(const Model &model, const std::vector<Rail> &good, uint64_t valid, const int *faults, int count,
               uint64_t *detected, uint64_t *possibly, int threads);
void fault_sim_brute(const Model &model, const std::vector<Rail> &good, uint64_t valid, int fault,
                     uint64_t &detected, uint64_t &possibly);

// CNF
struct Cnf {
  std::vector<int> literals;      // clauses, each ended by 0
  std::vector<int> inputs;        // pairs: pattern input index, variable
  int variables = 0;
  int clauses = 0;
  bool partial = false;            // cone cut down to the nearest observe points
};
int build_cnf(const Model &model, int fault, int mode, int fixed_input, int fixed_value, int observe_limit, Cnf &cnf);
