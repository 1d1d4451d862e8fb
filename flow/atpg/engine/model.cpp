#include "model.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <unordered_map>

namespace {

struct Reader {
  const char *cursor;
  const char *end;
  long line = 0;

  bool next_line(const char *&start, const char *&stop) {
    while (cursor < end) {
      start = cursor;
      const char *newline = (const char *)memchr(cursor, '\n', end - cursor);
      stop = newline ? newline : end;
      cursor = newline ? newline + 1 : end;
      ++line;
      if (stop > start && stop[-1] == '\r') --stop;
      if (stop == start || *start == '#') continue;
      return true;
    }
    return false;
  }
};

struct Tokens {
  const char *cursor, *end;
  bool word(std::string &out) {
    while (cursor < end && *cursor == ' ') ++cursor;
    if (cursor >= end) return false;
    const char *start = cursor;
    while (cursor < end && *cursor != ' ') ++cursor;
    out.assign(start, cursor);
    return true;
  }
  bool number(long &out) {
    while (cursor < end && *cursor == ' ') ++cursor;
    if (cursor >= end) return false;
    char *stop;
    out = strtol(cursor, &stop, 10);
    if (stop == cursor || (stop < end && *stop != ' ')) return false;
    cursor = stop;
    return true;
  }
  bool done() {
    while (cursor < end && *cursor == ' ') ++cursor;
    return cursor >= end;
  }
};

const std::unordered_map<std::string, Op> op_names = {
    {"PI", OP_PI},   {"PPI", OP_PPI}, {"CONST0", OP_CONST0}, {"CONST1", OP_CONST1}, {"X", OP_X},
    {"BUF", OP_BUF}, {"NOT", OP_NOT}, {"AND", OP_AND},       {"OR", OP_OR},         {"NAND", OP_NAND},
    {"NOR", OP_NOR}, {"XOR", OP_XOR}, {"XNOR", OP_XNOR}};

}  // namespace

bool load_model(const char *path, Model &model, std::string &error) {
  FILE *file = fopen(path, "rb");
  if (!file) {
    error = std::string("cannot open ") + path;
    return false;
  }
  std::string text;
  fseek(file, 0, SEEK_END);
  text.resize(ftell(file));
  fseek(file, 0, SEEK_SET);
  size_t got = fread(&text[0], 1, text.size(), file);
  fclose(file);
  if (got != text.size()) {
    error = std::string("short read on ") + path;
    return false;
  }

  Reader reader{text.data(), text.data() + text.size()};
  const char *start, *stop;
  std::string keyword, word;
  std::vector<int> fanin_list;
  std::vector<std::pair<int, int>> consts;
  std::unordered_map<long, int> fault_index;
  std::vector<std::pair<int, int>> extra_sites;
  bool header = false;
  auto fail = [&](const char *what) {
    error = "line " + std::to_string(reader.line) + ": " + what;
    return false;
  };

  while (reader.next_line(start, stop)) {
    Tokens tokens{start, stop};
    tokens.word(keyword);
    long a, b, c, d;

    if (keyword == "node") {
      if (!tokens.number(a) || a != (long)model.op.size()) return fail("node ids must run 0..N-1 in order");
      if (!tokens.word(word)) return fail("node without op");
      auto found = op_names.find(word);
      if (found == op_names.end()) return fail("unknown op");
      model.op.push_back(found->second);
      model.fanin_start.push_back((int)model.fanin.size());
      while (!tokens.done()) {
        if (!tokens.number(b)) return fail("bad fanin");
        if (b < 0 || b >= a) return fail("fanin id not below node id");
        model.fanin.push_back((int)b);
      }
      int count = (int)model.fanin.size() - model.fanin_start.back();
      Op op = found->second;
      bool ok = true;
      if (op == OP_PI || op == OP_PPI || op == OP_CONST0 || op == OP_CONST1 || op == OP_X) ok = count == 0;
      else if (op == OP_BUF || op == OP_NOT) ok = count == 1;
      else if (op == OP_XOR || op == OP_XNOR) ok = count == 2;
      else ok = count >= 2;
      if (!ok) return fail("wrong fanin count for op");
    } else if (keyword == "model") {
      if (!tokens.number(a) || a != 1) return fail("unsupported model version");
      header = true;
    } else if (keyword == "level") {
      tokens.word(model.level);
    } else if (keyword == "frames") {
      if (!tokens.number(a) || a < 1 || a > 2) return fail("unsupported frame count");
    } else if (keyword == "pi" || keyword == "po" || keyword == "x") {
      if (!tokens.number(a) || a < 0 || a >= (long)model.op.size()) return fail("bad node reference");
      if (keyword == "pi") model.pi_node.push_back((int)a);
      else if (keyword == "po") model.po_node.push_back((int)a);
      else model.x_node.push_back((int)a);
    } else if (keyword == "const") {
      if (!tokens.number(a) || a < 0 || a >= (long)model.op.size() || !tokens.word(word) || !tokens.number(b) ||
          (b != 0 && b != 1))
        return fail("bad const record");
      consts.push_back({(int)a, (int)b});
    } else if (keyword == "chain") {
      continue;
    } else if (keyword == "cell") {
      if (!tokens.number(a) || !tokens.number(b) || !tokens.number(c) || !tokens.number(d)) return fail("bad cell record");
      if (c < 0 || c >= (long)model.op.size() || d < 0 || d >= (long)model.op.size()) return fail("bad cell node");
      model.cell_ppi.push_back((int)c);
      model.cell_ppo.push_back((int)d);
    } else if (keyword == "fault") {
      if (!tokens.number(a) || !tokens.number(b) || !tokens.number(c) || (c != 0 && c != 1)) return fail("bad fault record");
      if (b < 0 || b >= (long)model.op.size()) return fail("bad fault node");
      if (!fault_index.emplace(a, (int)model.fault_node.size()).second) return fail("fault id repeats");
      model.fault_node.push_back((int)b);
      model.fault_value.push_back((uint8_t)c);
    } else if (keyword == "site") {
      if (!tokens.number(a) || !tokens.number(b) || !tokens.done()) return fail("bad site record");
      auto found = fault_index.find(a);
      if (found == fault_index.end()) return fail("site record before its fault");
      if (b < 0 || b >= (long)model.op.size()) return fail("bad site node");
      extra_sites.push_back({found->second, (int)b});
    } else {
      return fail("unknown record");
    }
  }
  if (!header) {
    error = "no 'model 1' line";
    return false;
  }

  int count = model.nodes();
  model.fanin_start.push_back((int)model.fanin.size());

  // FIXED SOURCES
  for (auto &[node, value] : consts) {
    Op op = (Op)model.op[node];
    Op want = value ? OP_CONST1 : OP_CONST0;
    if (op != OP_PI && op != want) {
      error = "const record on node " + std::to_string(node) + " of another kind";
      return false;
    }
    model.op[node] = want;
  }
  model.x_index.assign(count, -1);
  for (size_t i = 0; i < model.x_node.size(); ++i) {
    int node = model.x_node[i];
    if (model.op[node] != OP_X && model.op[node] != OP_PI) {
      error = "x record on node " + std::to_string(node) + " that is not a source";
      return false;
    }
    model.op[node] = OP_X;
    model.x_index[node] = (int)i;
  }
  model.input_of_node.assign(count, -1);
  for (size_t i = 0; i < model.pi_node.size(); ++i) {
    int node = model.pi_node[i];
    if (model.op[node] != OP_PI || model.input_of_node[node] >= 0) {
      error = "pi record on node " + std::to_string(node) + " that is not a free PI";
      return false;
    }
    model.input_of_node[node] = (int)i;
  }
  for (size_t i = 0; i < model.cell_ppi.size(); ++i) {
    int node = model.cell_ppi[i];
    if (model.op[node] != OP_PPI || model.input_of_node[node] >= 0) {
      error = "cell ppi node " + std::to_string(node) + " is not a PPI of its own";
      return false;
    }
    model.input_of_node[node] = (int)(model.pi_node.size() + i);
  }
  for (int node = 0; node < count; ++node)
    if ((model.op[node] == OP_PI || model.op[node] == OP_PPI) && model.input_of_node[node] < 0) {
      error = "source node " + std::to_string(node) + " has no pi or cell record";
      return false;
    }

  // FAULT SITES
  std::vector<std::vector<int>> more(model.fault_node.size());
  for (auto &[fault, node] : extra_sites) {
    auto &list = more[fault];
    if (node != model.fault_node[fault] && std::find(list.begin(), list.end(), node) == list.end()) list.push_back(node);
  }
  for (size_t fault = 0; fault < model.fault_node.size(); ++fault) {
    model.site_start.push_back((int)model.site.size());
    model.site.push_back(model.fault_node[fault]);
    model.site.insert(model.site.end(), more[fault].begin(), more[fault].end());
  }
  model.site_start.push_back((int)model.site.size());

  // FANOUT
  std::vector<int> degree(count + 1, 0);
  for (int f : model.fanin) ++degree[f + 1];
  for (int i = 0; i < count; ++i) degree[i + 1] += degree[i];
  model.fanout_start = degree;
  model.fanout.resize(model.fanin.size());
  std::vector<int> fill(degree.begin(), degree.end() - 1);
  for (int node = 0; node < count; ++node)
    for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; ++k)
      model.fanout[fill[model.fanin[k]]++] = node;

  // OBSERVE POINTS
  model.is_observe.assign(count, 0);
  for (int node : model.po_node) model.observe.push_back(node);
  for (int node : model.cell_ppo) model.observe.push_back(node);
  for (int node : model.observe) model.is_observe[node] = 1;
  return true;
}
