// Cells of the flat netlist by module
#include "modules.h"

#include <algorithm>
#include <functional>
#include <map>
#include <regex>

namespace {

const std::regex anonymous_name(R"(_\d+_)");
const std::regex inferred_gate_name(R"(clockgate\$_\d+\w*)");
const std::regex layout_name(
    R"((hold|rebuffer|input|output|remap|split|wire|load_slew|max_length|max_cap|clone|place|fanout)\d+)"
    R"(|clk(buf|inv|gate)_\w+|clkload\d+|ANTENNA_\w+)");
const std::regex scope_name(R"([A-Za-z_][A-Za-z0-9_]*(\[\d+\])*)");
const std::regex leaf_name(R"([A-Za-z0-9_$]+(\[\d+\])*(\$[A-Za-z0-9_$]*)?)");
const std::regex spare_name(R"(spare\d+_\w+)");
const std::regex spare_tie_name(R"(spare\d+_tie\d+)");

enum class Kind { Anonymous, Layout, Named, Bad };

struct Parsed {
  Kind kind;
  std::string module;
  bool hierarchical = false;
};

// Synthesis names the registers after the RTL (u_walk.g_entry[1].count[3]$_DFF_P_),
// so the module is the path without the leaf and without trailing generate scopes.
Parsed parse_name(const std::string &name, const std::string &level) {
  if (std::regex_match(name, anonymous_name) || std::regex_match(name, inferred_gate_name))
    return {Kind::Anonymous, ""};
  if (std::regex_match(name, layout_name)) return {Kind::Layout, ""};
  std::vector<std::string> parts(1);
  for (char c : name) {
    if (c == '.' || c == '/') parts.emplace_back();
    else parts.back() += c;
  }
  for (size_t i = 0; i + 1 < parts.size(); i++)
    if (!std::regex_match(parts[i], scope_name)) return {Kind::Bad, ""};
  if (!std::regex_match(parts.back(), leaf_name)) return {Kind::Bad, ""};
  parts.pop_back();
  while (!parts.empty() && parts.back().compare(0, 2, "g_") == 0) parts.pop_back();
  std::string module;
  for (const auto &part : parts) module += (module.empty() ? "" : ".") + part;
  return {Kind::Named, module.empty() ? level : module, !module.empty()};
}

struct Node {
  std::string name;
  const CellModel *model = nullptr;
  Parsed parsed{Kind::Bad, ""};
  int fixed = -1;  // group of a named cell, a macro or a partition
  std::vector<uint32_t> inputs;
  std::vector<std::string> input_pins;
  std::vector<uint32_t> outputs;
};

struct Reader {
  uint32_t node;
  std::string pin;
};

}  // namespace

const char *basis_name(Basis basis) {
  switch (basis) {
    case Basis::Name: return "name";
    case Basis::NetName: return "net-name";
    case Basis::FanOut: return "fan-out";
    case Basis::FanIn: return "fan-in";
    case Basis::Level: return "level";
    case Basis::Layout: return "layout";
    case Basis::Spare: return "spare";
    case Basis::Unparsed: return "unparsed";
  }
  return "";
}

int Attribution::enable_part(const Fault &fault) const {
  if (enable_pins[fault.cell][fault.pin]) return 1;
  return enable[fault.cell] ? enable[fault.cell] + 1 : 0;
}

Attribution attribute(const Circuit &circuit, const Module &top, const std::unordered_map<std::string, Module> &modules,
                      const Library &library, const std::string &level) {
  Attribution result;
  std::map<std::string, uint32_t> group_index;
  auto group_of = [&](const std::string &name) {
    auto [entry, added] = group_index.emplace(name, static_cast<uint32_t>(result.groups.size()));
    if (added) result.groups.push_back(name);
    return entry->second;
  };
  uint32_t level_group = group_of(level);

  // net graph of the top module
  std::unordered_map<std::string, uint32_t> net_index;
  std::vector<std::string> net_names;
  auto net_of = [&](const std::string &bit) {
    auto [entry, added] = net_index.emplace(bit, static_cast<uint32_t>(net_names.size()));
    if (added) net_names.push_back(bit);
    return entry->second;
  };
  std::vector<uint8_t> output_port;
  for (const auto &port : top.ports)
    for (const auto &bit : top.port_bits(port)) {
      uint32_t net = net_of(bit);
      output_port.resize(net_names.size());
      output_port[net] = top.declarations.at(port).direction == "output";
    }

  std::vector<Node> nodes;
  std::unordered_map<std::string, uint32_t> node_index;
  for (const auto &instance : top.instances) {
    auto child = modules.find(instance.cell);
    const CellModel *model = library.find(instance.cell);
    if (child == modules.end() && !model) {
      if (instance.connections.empty()) continue;
      throw Failure(instance.name + ": no Liberty model for " + instance.cell);
    }
    Node node;
    node.name = instance.name;
    node.model = model;
    node.parsed = parse_name(instance.name, level);
    if (child != modules.end()) node.fixed = static_cast<int>(group_of(instance.name));
    else if (model->kind == CellKind::BlackBox)
      node.fixed = static_cast<int>(node.parsed.kind == Kind::Named ? group_of(node.parsed.module) : level_group);
    else if (node.parsed.kind == Kind::Named) node.fixed = static_cast<int>(group_of(node.parsed.module));
    for (const auto &connection : instance.connections) {
      bool output;
      if (child != modules.end()) {
        auto declared = child->second.declarations.find(connection.pin);
        if (declared == child->second.declarations.end())
          throw Failure(instance.name + ": " + instance.cell + " has no port " + connection.pin);
        output = declared->second.direction == "output";
      } else {
        output = model->is_output(connection.pin);
      }
      for (const auto &bit : connection.bits) {
        if (bit.empty() || bit == "$0" || bit == "$1") continue;
        uint32_t net = net_of(bit);
        if (output) node.outputs.push_back(net);
        else {
          node.inputs.push_back(net);
          node.input_pins.push_back(connection.pin);
        }
      }
    }
    node_index[instance.name] = static_cast<uint32_t>(nodes.size());
    nodes.push_back(std::move(node));
  }
  output_port.resize(net_names.size());
  std::vector<std::vector<Reader>> readers(net_names.size());
  std::vector<int> driver(net_names.size(), -1);
  for (uint32_t n = 0; n < nodes.size(); n++) {
    for (size_t i = 0; i < nodes[n].inputs.size(); i++) readers[nodes[n].inputs[i]].push_back({n, nodes[n].input_pins[i]});
    for (uint32_t net : nodes[n].outputs) driver[net] = static_cast<int>(n);
  }

  // Unnamed cells take the module that most of their readers belong to, and
  // layout buffers pass their readers' module on.
  auto pick = [&](const std::map<uint32_t, size_t> &votes) {
    int best = -1;
    size_t most = 0;
    for (const auto &[group, count] : votes)
      if (count > most || (count == most && result.groups[group] < result.groups[best])) {
        best = static_cast<int>(group);
        most = count;
      }
    return best;
  };
  const int unvisited = -2;
  const int visiting = -3;
  std::vector<int> owner(nodes.size(), unvisited);
  std::function<int(uint32_t)> fan_out_owner = [&](uint32_t n) -> int {
    if (owner[n] == visiting) return -1;
    if (owner[n] != unvisited) return owner[n];
    if (nodes[n].fixed >= 0) return owner[n] = nodes[n].fixed;
    owner[n] = visiting;
    std::map<uint32_t, size_t> votes;
    for (uint32_t net : nodes[n].outputs) {
      if (output_port[net]) votes[level_group]++;
      for (const auto &reader : readers[net]) {
        int group = fan_out_owner(reader.node);
        if (group >= 0) votes[static_cast<uint32_t>(group)]++;
      }
    }
    return owner[n] = pick(votes);
  };
  auto fan_in_owner = [&](uint32_t n) {
    std::map<uint32_t, size_t> votes;
    for (uint32_t net : nodes[n].inputs) {
      int from = driver[net];
      int group = from < 0 ? static_cast<int>(level_group) : fan_out_owner(static_cast<uint32_t>(from));
      if (group >= 0) votes[static_cast<uint32_t>(group)]++;
    }
    return pick(votes);
  };

  // Spare cells of the layout keep their names after a metal-only fix, so a
  // spare counts as logic once it is used: a combinational spare whose output
  // has a reader, a spare flop whose D is not driven by a spare tie, or a
  // spare tie that feeds other logic. The rest is graded apart.
  std::vector<uint8_t> spare_node(nodes.size(), 0);
  auto spare_driver = [&](uint32_t net) {
    return driver[net] >= 0 && std::regex_match(nodes[driver[net]].name, spare_tie_name);
  };
  for (uint32_t n = 0; n < nodes.size(); n++) {
    const Node &node = nodes[n];
    if (!node.model || !std::regex_match(node.name, spare_name) || std::regex_match(node.name, spare_tie_name)) continue;
    bool used = false;
    if (node.model->kind == CellKind::Flop) {
      for (size_t i = 0; i < node.inputs.size(); i++)
        if (node.input_pins[i] == "D" && !spare_driver(node.inputs[i])) used = true;
    } else {
      for (uint32_t net : node.outputs)
        if (output_port[net] || !readers[net].empty()) used = true;
    }
    if (used) result.used_spares.push_back(node.name);
    else spare_node[n] = 1;
  }
  for (uint32_t n = 0; n < nodes.size(); n++) {
    const Node &node = nodes[n];
    if (!node.model || !std::regex_match(node.name, spare_tie_name)) continue;
    bool feeds_logic = false;
    for (uint32_t net : node.outputs) {
      if (output_port[net]) feeds_logic = true;
      for (const auto &reader : readers[net])
        if (!spare_node[reader.node]) feeds_logic = true;
    }
    if (feeds_logic) result.used_spares.push_back(node.name);
    else spare_node[n] = 1;
  }

  // cells with faults
  size_t count = circuit.cells.size();
  result.group.assign(count, level_group);
  result.basis.assign(count, Basis::Level);
  result.enable.assign(count, 0);
  result.spare.assign(count, 0);
  result.enable_pins.resize(count);
  std::vector<int> cell_of_node(nodes.size(), -1);
  for (uint32_t c = 0; c < count; c++) {
    const Cell &cell = circuit.cells[c];
    result.enable_pins[c].assign(cell.pins.size(), 0);
    auto found = node_index.find(cell.name);
    if (found == node_index.end()) throw Failure(cell.name + ": not an instance of " + top.name);
    uint32_t n = found->second;
    cell_of_node[n] = static_cast<int>(c);
    const Node &node = nodes[n];
    if (spare_node[n]) {
      result.group[c] = group_of("spares");
      result.basis[c] = Basis::Spare;
      result.spare[c] = 1;
    } else if (node.parsed.kind == Kind::Named) {
      result.group[c] = static_cast<uint32_t>(node.fixed);
      result.basis[c] = Basis::Name;
    } else if (node.parsed.kind == Kind::Bad) {
      result.group[c] = group_of("unparsed");
      result.basis[c] = Basis::Unparsed;
      result.unparsed.push_back(cell.name);
    } else if (node.parsed.kind == Kind::Layout) {
      result.group[c] = group_of("layout");
      result.basis[c] = Basis::Layout;
      std::vector<uint32_t> nets = node.outputs;
      nets.insert(nets.end(), node.inputs.begin(), node.inputs.end());
      for (uint32_t net : nets) {
        Parsed carried = parse_name(net_names[net], level);
        if (carried.kind != Kind::Named || !carried.hierarchical) continue;
        result.group[c] = group_of(carried.module);
        result.basis[c] = Basis::NetName;
        break;
      }
    } else if (int group = fan_out_owner(n); group >= 0) {
      result.group[c] = static_cast<uint32_t>(group);
      result.basis[c] = Basis::FanOut;
    } else if (int from = fan_in_owner(n); from >= 0) {
      result.group[c] = static_cast<uint32_t>(from);
      result.basis[c] = Basis::FanIn;
    }
  }

  // clock gates, and the fan-in of the inferred gates' enables back to flops, macros and ports
  std::vector<uint8_t> cone(nodes.size(), 0);
  std::vector<uint8_t> enable_reader(nodes.size(), 0);
  std::vector<uint32_t> pending;
  for (uint32_t c = 0; c < count; c++) {
    const Cell &cell = circuit.cells[c];
    const Node &node = nodes[node_index.at(cell.name)];
    if (node.model->kind != CellKind::ClockGate) continue;
    if (!std::regex_match(cell.name, inferred_gate_name)) {
      if (node.parsed.kind == Kind::Named) result.design_gates++;
      else result.unknown_gates.push_back(cell.name);
      continue;
    }
    result.inferred_gates++;
    enable_reader[node_index.at(cell.name)] = 1;
    const std::string &enable_pin = node.model->gate_enable;
    bool found = false;
    for (size_t p = 0; p < cell.pins.size(); p++)
      if (cell.pins[p].name == enable_pin) {
        result.enable_pins[c][p] = 1;
        found = true;
      }
    for (size_t i = 0; i < node.inputs.size(); i++)
      if (node.input_pins[i] == enable_pin && driver[node.inputs[i]] >= 0)
        pending.push_back(static_cast<uint32_t>(driver[node.inputs[i]]));
    if (!found) throw Failure(cell.name + ": no enable pin " + enable_pin);
  }
  while (!pending.empty()) {
    uint32_t n = pending.back();
    pending.pop_back();
    if (cone[n] || !nodes[n].model || nodes[n].model->kind != CellKind::Logic) continue;
    cone[n] = 1;
    for (uint32_t net : nodes[n].inputs)
      if (driver[net] >= 0) pending.push_back(static_cast<uint32_t>(driver[net]));
  }

  // A cone cell feeds enables only if every reader is an inferred gate's ENA or such a cell.
  std::vector<uint8_t> only = cone;
  for (bool changed = true; changed;) {
    changed = false;
    for (uint32_t n = 0; n < nodes.size(); n++) {
      if (!only[n]) continue;
      bool keeps = true;
      for (uint32_t net : nodes[n].outputs) {
        if (output_port[net]) keeps = false;
        for (const auto &reader : readers[net]) {
          bool enable_pin = enable_reader[reader.node] && reader.pin == nodes[reader.node].model->gate_enable;
          if (!enable_pin && !only[reader.node]) keeps = false;
        }
      }
      if (!keeps) {
        only[n] = 0;
        changed = true;
      }
    }
  }
  for (uint32_t n = 0; n < nodes.size(); n++)
    if (cone[n] && cell_of_node[n] >= 0) result.enable[static_cast<size_t>(cell_of_node[n])] = only[n] ? 2 : 1;
  return result;
}
