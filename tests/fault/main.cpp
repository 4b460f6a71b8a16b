// Stuck-at fault simulation through the scan chains
#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <filesystem>
#include <functional>
#include <fstream>
#include <iostream>
#include <map>
#include <set>
#include <sstream>
#include <thread>

#include "classify.h"
#include "modules.h"

namespace {

struct Options {
  std::string level;
  std::string top;
  std::vector<std::string> liberty;
  std::vector<std::string> macro_liberty;
  std::vector<std::string> netlists;
  std::string chains;
  std::vector<std::pair<std::string, std::string>> block_chains;
  std::vector<std::string> opaque;
  std::string capture_sdc;
  std::string shift_sdc;
  std::vector<std::string> hold;
  std::vector<std::string> capture_hold;
  std::vector<std::string> resets;
  std::string unknown_flops;
  std::string out;
  std::string expect;
  size_t patterns = 4096;
  uint64_t seed = 1;
  unsigned threads = 4;
};

const char *usage =
    "usage: fault_sim --level NAME --top MODULE --netlist FILE... --liberty FILE... [--macro-liberty FILE...]\n"
    "  --chains FILE [--block-chains MODULE=FILE...] [--opaque MODULE...] --capture-sdc FILE --shift-sdc FILE\n"
    "  [--hold PORT=0|1...] [--capture-hold PORT=0|1...] [--reset PORT...] [--unknown-flops TEXT]\n"
    "  [--patterns N] [--seed N] [--threads N] --out DIR [--expect FILE]\n";

Options parse(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string flag = argv[i];
    if (i + 1 >= argc) throw Failure("option " + flag + " needs a value\n" + usage);
    std::string value = argv[++i];
    if (flag == "--level") options.level = value;
    else if (flag == "--top") options.top = value;
    else if (flag == "--liberty") options.liberty.push_back(value);
    else if (flag == "--macro-liberty") options.macro_liberty.push_back(value);
    else if (flag == "--netlist") options.netlists.push_back(value);
    else if (flag == "--chains") options.chains = value;
    else if (flag == "--block-chains") {
      size_t equal = value.find('=');
      if (equal == std::string::npos) throw Failure("--block-chains needs MODULE=FILE");
      options.block_chains.emplace_back(value.substr(0, equal), value.substr(equal + 1));
    } else if (flag == "--opaque") options.opaque.push_back(value);
    else if (flag == "--capture-sdc") options.capture_sdc = value;
    else if (flag == "--shift-sdc") options.shift_sdc = value;
    else if (flag == "--hold") options.hold.push_back(value);
    else if (flag == "--capture-hold") options.capture_hold.push_back(value);
    else if (flag == "--reset") options.resets.push_back(value);
    else if (flag == "--unknown-flops") options.unknown_flops = value;
    else if (flag == "--out") options.out = value;
    else if (flag == "--expect") options.expect = value;
    else if (flag == "--patterns") options.patterns = std::stoul(value);
    else if (flag == "--seed") options.seed = std::stoull(value);
    else if (flag == "--threads") options.threads = static_cast<unsigned>(std::stoul(value));
    else throw Failure("unknown option " + flag + "\n" + usage);
  }
  if (options.level.empty() || options.top.empty() || options.netlists.empty() || options.liberty.empty() ||
      options.chains.empty() || options.capture_sdc.empty() || options.shift_sdc.empty() || options.out.empty())
    throw Failure(std::string("missing option\n") + usage);
  if (options.patterns == 0 || options.patterns % 64 != 0) throw Failure("--patterns must be a multiple of 64");
  if (options.threads == 0) options.threads = 1;
  return options;
}

std::vector<uint32_t> port_nets(const Circuit &circuit, const std::string &port) {
  auto found = circuit.input_ports.find(port);
  if (found != circuit.input_ports.end()) return {found->second};
  std::vector<uint32_t> bits;
  for (int i = 0;; i++) {
    auto bit = circuit.input_ports.find(port + "[" + std::to_string(i) + "]");
    if (bit == circuit.input_ports.end()) break;
    bits.push_back(bit->second);
  }
  if (bits.empty()) throw Failure("no input port " + port);
  return bits;
}

std::pair<std::string, bool> port_value(const std::string &text) {
  size_t equal = text.find('=');
  if (equal == std::string::npos || (text.substr(equal + 1) != "0" && text.substr(equal + 1) != "1"))
    throw Failure("expected PORT=0 or PORT=1, found " + text);
  return {text.substr(0, equal), text.substr(equal + 1) == "1"};
}

// Builds a mode from its SDC and the tester's own rules
Mode make_mode(const Circuit &circuit, const TestSetup &setup, const std::vector<std::string> &holds,
               const std::vector<std::string> &resets, bool capture, const std::set<uint32_t> &scan_inputs) {
  Mode mode;
  std::map<uint32_t, std::string> role;
  auto claim = [&](uint32_t net, const std::string &what) {
    auto [entry, added] = role.emplace(net, what);
    if (!added && entry->second != what)
      throw Failure("input " + circuit.nets[net].name + " is both " + entry->second + " and " + what);
  };
  for (const auto &port : setup.clocks)
    for (uint32_t net : port_nets(circuit, port)) {
      claim(net, "clock");
      mode.clocks.push_back(net);
    }
  std::vector<std::pair<std::string, bool>> held = setup.held;
  for (const auto &text : holds) held.push_back(port_value(text));
  for (const auto &[port, bit] : held)
    for (uint32_t net : port_nets(circuit, port)) {
      claim(net, bit ? "held at 1" : "held at 0");
      mode.held.emplace_back(net, bit);
    }
  for (const auto &port : resets)
    for (uint32_t net : port_nets(circuit, port)) {
      if (capture) {
        claim(net, "reset");
        mode.resets.push_back(net);
      } else if (!role.count(net)) {
        // resets stay released through the load and unload
        claim(net, "held at 1");
        mode.held.emplace_back(net, true);
      }
    }
  for (uint32_t net : circuit.inputs) {
    if (role.count(net)) continue;
    if (capture || scan_inputs.count(net)) mode.random.push_back(net);
  }
  return mode;
}

struct Record {
  int block = -1;  // capture block of the first detection
  bool chain = false;
  bool possible = false;
  bool activated = false;
  uint64_t activations = 0;  // patterns in which the good value is the opposite of the stuck value
  bool site_unknown = false;
  std::string status;
};

struct Variant {
  std::string name;
  std::vector<Record> records;
  size_t blocks = 0;
  size_t load_shifts = 0;
  size_t unsettled_flops = 0;
  double unknown_captures = 0;  // per pattern, at the scan flops
  double unknown_outputs = 0;   // per pattern, at the outputs
  double seconds = 0;
  size_t hidden_flops = 0;  // flops whose read data are taken as unknown
};

std::string fault_name(const Circuit &circuit, const Fault &fault) {
  const Cell &cell = circuit.cells[fault.cell];
  return cell.name + "/" + cell.pins[fault.pin].name + (fault.stuck ? " sa1" : " sa0");
}

const std::vector<std::pair<std::string, std::string>> class_reasons = {
    {"redundant", "the pin shares its net with another pin of the same cell, and the stuck value "
                  "leaves the cell's function unchanged"},
    {"sram-pins-only", "drives only SRAM macro pins or nothing, which no test observes"},
    {"tie", "a tie cell holds the pin at the stuck value, or a tie blocks every path to a scan flop"},
    {"test-mode", "held by the test setup (test_mode 1, functional clocks low, scan_en 0 in capture), "
                  "so it is not excited or every path is blocked"},
    {"sequence", "seen only through a flop outside the chains, which a single capture cannot reach"},
    {"behind-unknown", "its effect meets an SRAM output or another unknown on every path that was tried"},
    {"other", "excited and observable in structure, but not detected by the random loads"},
};

void simulate_variant(const Circuit &circuit, const Options &options, const Mode &capture_mode,
                      const Mode &shift_mode, const std::vector<Fault> &faults, Variant &variant) {
  auto start = std::chrono::steady_clock::now();
  Random random{options.seed};
  variant.records.assign(faults.size(), Record{});
  variant.blocks = options.patterns / 64;

  std::vector<size_t> remaining(faults.size());
  for (size_t i = 0; i < faults.size(); i++) remaining[i] = i;
  std::vector<FaultWorker> workers;
  for (unsigned t = 0; t < options.threads; t++) workers.emplace_back(circuit);

  // The load shifts every flop, so flops outside the chains take what the
  // last shift edges give them. We shift until they are all known.
  std::vector<Value> states(circuit.flops.size());
  GoodMachine good;
  auto load = [&]() {
    for (size_t f = 0; f < circuit.flops.size(); f++)
      states[f] = circuit.flops[f].scan ? from_bits(random.next()) : unknown();
    size_t shifts = 0;
    while (true) {
      run_good(circuit, shift_mode, random, states, good);
      states = good.next;
      shifts++;
      size_t unsettled = 0;
      for (size_t f = 0; f < circuit.flops.size(); f++)
        if (!circuit.flops[f].scan && states[f].known() != ~0ull) unsettled++;
      if (unsettled == 0 || shifts >= 8) {
        variant.load_shifts = std::max(variant.load_shifts, shifts);
        variant.unsettled_flops = std::max(variant.unsettled_flops, unsettled);
        break;
      }
    }
  };

  auto grade = [&](int block, bool chain) {
    std::vector<size_t> next_remaining;
    std::vector<Outcome> outcomes(remaining.size());
    std::atomic<size_t> cursor{0};
    auto work = [&](FaultWorker &worker) {
      while (true) {
        size_t k = cursor.fetch_add(1);
        if (k >= remaining.size()) break;
        outcomes[k] = worker.simulate(faults[remaining[k]], good);
      }
    };
    std::vector<std::thread> threads;
    for (unsigned t = 1; t < options.threads; t++) threads.emplace_back(work, std::ref(workers[t]));
    work(workers[0]);
    for (auto &thread : threads) thread.join();
    for (size_t k = 0; k < remaining.size(); k++) {
      Record &record = variant.records[remaining[k]];
      const Fault &fault = faults[remaining[k]];
      const Pin &pin = circuit.cells[fault.cell].pins[fault.pin];
      Value stuck = constant(fault.stuck);
      uint64_t excited = differs(good.before[pin.net], stuck) | differs(good.after[pin.net], stuck);
      if (!chain) record.activations += __builtin_popcountll(excited);
      if (excited) record.activated = true;
      if (good.before[pin.net].known() != ~0ull) record.site_unknown = true;
      if (outcomes[k].detected) {
        if (chain) record.chain = true;
        else record.block = block;
      } else {
        if (outcomes[k].possible) record.possible = true;
        next_remaining.push_back(remaining[k]);
      }
    }
    remaining.swap(next_remaining);
  };

  double unknown_captures = 0;
  double unknown_outputs = 0;
  for (size_t block = 0; block < variant.blocks; block++) {
    load();
    run_good(circuit, capture_mode, random, states, good);
    for (size_t f = 0; f < circuit.flops.size(); f++)
      if (circuit.flops[f].scan) unknown_captures += __builtin_popcountll(~good.next[f].known());
    for (uint32_t net : circuit.outputs) unknown_outputs += __builtin_popcountll(~good.before[net].known());
    grade(static_cast<int>(block), false);
  }
  variant.unknown_captures = unknown_captures / options.patterns;
  variant.unknown_outputs = unknown_outputs / options.patterns;

  // chain test: one shift cycle from a random load, every flop unloaded
  load();
  run_good(circuit, shift_mode, random, states, good);
  grade(-1, true);

  variant.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// The input of a flop that it takes in shift, found from the next-state function:
// another pin selects it at 1 and blocks it at 0.
int scan_data_pin(const Circuit &circuit, const Flop &flop) {
  size_t count = flop.pins.size();
  if (count < 3 || count > 10) return -1;
  const Program &program = circuit.programs[flop.next_program];
  Value inputs[32];
  for (size_t data = 0; data < count; data++) {
    for (size_t select = 0; select < count; select++) {
      if (select == data) continue;
      // the stored value may be the inverse of the data, as in a flop with only QN
      bool follows = true;
      int polarity = -1;
      for (uint64_t assignment = 0; assignment < (uint64_t{1} << (count + 1)) && follows; assignment++) {
        for (size_t i = 0; i <= count; i++) inputs[i] = constant((assignment >> i) & 1);
        bool selected = (assignment >> select) & 1;
        Value result = program.run(inputs);
        if (selected) {
          int same = (result.one & 1) == ((assignment >> data) & 1);
          if (polarity < 0) polarity = same;
          follows = same == polarity;
        } else {
          inputs[data] = constant(!((assignment >> data) & 1));
          follows = (program.run(inputs).one & 1) == (result.one & 1);
        }
      }
      if (follows) return static_cast<int>(data);
    }
  }
  return -1;
}

// Flops that stand for SRAM read data. Every functional reader of their output
// sees an unknown instead, while buffers and the next flop's scan input keep the
// value, so the chain still shifts and only the read data are lost.
size_t hide_outputs(Circuit &circuit, const std::string &text) {
  uint32_t hidden = circuit.add_net("$hidden");
  circuit.nets[hidden].driver = Driver::Unknown;
  auto remove = [](std::vector<uint32_t> &list, uint32_t item) {
    list.erase(std::find(list.begin(), list.end(), item));
  };
  std::function<void(uint32_t)> walk = [&](uint32_t net) {
    std::vector<uint32_t> readers = circuit.nets[net].gates;
    std::sort(readers.begin(), readers.end());
    readers.erase(std::unique(readers.begin(), readers.end()), readers.end());
    for (uint32_t r : readers) {
      Gate &gate = circuit.gates[r];
      if (gate.kind == GateKind::Logic && gate.inputs.size() == 1) {
        walk(gate.output);
        continue;
      }
      for (auto &input : gate.inputs) {
        if (input != net) continue;
        input = hidden;
        remove(circuit.nets[net].gates, r);
        circuit.nets[hidden].gates.push_back(r);
      }
    }
    std::vector<uint32_t> flops = circuit.nets[net].flops;
    std::sort(flops.begin(), flops.end());
    flops.erase(std::unique(flops.begin(), flops.end()), flops.end());
    for (uint32_t f : flops) {
      Flop &reader = circuit.flops[f];
      int scan_data = scan_data_pin(circuit, reader);
      for (size_t i = 0; i < reader.pins.size(); i++) {
        if (reader.pins[i] != net || static_cast<int>(i) == scan_data) continue;
        reader.pins[i] = hidden;
        remove(circuit.nets[net].flops, f);
        circuit.nets[hidden].flops.push_back(f);
      }
    }
  };
  size_t count = 0;
  for (auto &flop : circuit.flops) {
    if (flop.name.find(text) == std::string::npos) continue;
    count++;
    for (uint32_t g : circuit.nets[flop.effective].gates) walk(circuit.gates[g].output);
  }
  if (count == 0) throw Failure("no flop name contains " + text);
  return count;
}

void classify(const Circuit &circuit, const std::vector<Fault> &faults, const std::vector<Scenario> &scenarios,
              const Variant *reference, Variant &variant) {
  const auto &[bare, tied, held, held_single] = std::tie(scenarios[0], scenarios[1], scenarios[2], scenarios[3]);
  for (size_t i = 0; i < faults.size(); i++) {
    Record &record = variant.records[i];
    const Fault &fault = faults[i];
    if (record.block >= 0) record.status = "capture";
    else if (record.chain) record.status = "chain";
    else if (reference && (reference->records[i].block >= 0 || reference->records[i].chain))
      record.status = "behind-unknown";
    else if (redundant_in_cell(circuit, fault)) record.status = "redundant";
    else if (!testable(circuit, bare, fault)) record.status = "sram-pins-only";
    else if (!testable(circuit, tied, fault)) record.status = "tie";
    else if (!testable(circuit, held, fault)) record.status = "test-mode";
    else if (!testable(circuit, held_single, fault)) record.status = "sequence";
    else if (record.possible || (record.site_unknown && !record.activated)) record.status = "behind-unknown";
    else record.status = "other";
  }
}

std::string percent(size_t part, size_t whole) {
  char text[32];
  std::snprintf(text, sizeof text, "%.2f%%", whole ? 100.0 * part / whole : 0.0);
  return text;
}

std::string pin_kind(const Circuit &circuit, const Fault &fault) {
  const Cell &cell = circuit.cells[fault.cell];
  std::string type = cell.type.substr(0, cell.type.find("_ASAP7"));
  return type + "/" + cell.pins[fault.pin].name + (fault.stuck ? "-sa1" : "-sa0");
}

bool untestable(const Record &record) {
  return record.status == "redundant" || record.status == "sram-pins-only" || record.status == "tie" ||
         record.status == "test-mode";
}

bool detected(const Record &record) { return record.block >= 0 || record.chain; }

// Undetected faults by module, and in the enable logic of the inferred clock gates
void write_modules(std::ostream &out, const Circuit &circuit, const std::vector<Fault> &faults,
                   const std::vector<Variant> &variants, const Attribution &attribution) {
  size_t groups = attribution.groups.size();
  std::vector<size_t> cells(groups, 0);
  std::vector<size_t> fault_count(groups, 0);
  std::vector<size_t> proved(groups, 0);
  std::vector<std::vector<size_t>> undetected(variants.size(), std::vector<size_t>(groups, 0));
  std::map<Basis, size_t> bases;
  for (size_t c = 0; c < circuit.cells.size(); c++) {
    cells[attribution.group[c]]++;
    bases[attribution.basis[c]]++;
  }
  for (size_t i = 0; i < faults.size(); i++) {
    uint32_t group = attribution.group[faults[i].cell];
    fault_count[group]++;
    proved[group] += untestable(variants[0].records[i]);
    for (size_t v = 0; v < variants.size(); v++) undetected[v][group] += !detected(variants[v].records[i]);
  }
  for (size_t v = 0; v < variants.size(); v++) {
    size_t total = 0;
    size_t expected = 0;
    for (size_t g = 0; g < groups; g++) total += undetected[v][g];
    for (const auto &record : variants[v].records) expected += !detected(record);
    if (total != expected)
      throw Failure("undetected faults by module add up to " + std::to_string(total) + ", not " + std::to_string(expected));
  }

  std::vector<uint32_t> order(groups);
  for (uint32_t g = 0; g < groups; g++) order[g] = g;
  std::sort(order.begin(), order.end(), [&](uint32_t a, uint32_t b) {
    if (undetected[0][a] != undetected[0][b]) return undetected[0][a] > undetected[0][b];
    return attribution.groups[a] < attribution.groups[b];
  });

  out << "\nundetected faults by module, largest first\n";
  out << "cells placed by their own name " << bases[Basis::Name] << ", by a net name " << bases[Basis::NetName]
      << ", by their readers " << bases[Basis::FanOut] << ", by their drivers " << bases[Basis::FanIn]
      << ", in the level for want of either " << bases[Basis::Level] << ", layout " << bases[Basis::Layout]
      << ", spares " << bases[Basis::Spare] << ", unparsed " << bases[Basis::Unparsed] << "\n";
  char text[256];
  std::snprintf(text, sizeof text, "%-44s%8s%10s%12s", "module", "cells", "faults", "untestable");
  out << text;
  for (const auto &variant : variants) {
    std::snprintf(text, sizeof text, "%18s", variant.name.c_str());
    out << text;
  }
  out << "\n";
  size_t totals[3] = {0, 0, 0};
  std::vector<size_t> undetected_total(variants.size(), 0);
  auto line = [&](const std::string &name, size_t cell_count, size_t fault_total, size_t proved_count,
                  const std::vector<size_t> &missed) {
    std::snprintf(text, sizeof text, "  %-42s%8zu%10zu%12zu", name.c_str(), cell_count, fault_total, proved_count);
    out << text;
    for (size_t count : missed) {
      std::snprintf(text, sizeof text, "%18zu", count);
      out << text;
    }
    out << "\n";
  };
  size_t clean_modules = 0;
  size_t clean_cells = 0;
  size_t clean_faults = 0;
  for (uint32_t g : order) {
    std::vector<size_t> missed;
    size_t any = 0;
    for (size_t v = 0; v < variants.size(); v++) {
      missed.push_back(undetected[v][g]);
      undetected_total[v] += undetected[v][g];
      any += undetected[v][g];
    }
    totals[0] += cells[g];
    totals[1] += fault_count[g];
    totals[2] += proved[g];
    if (any == 0 && attribution.groups[g] != "unparsed" && attribution.groups[g] != "spares") {
      clean_modules++;
      clean_cells += cells[g];
      clean_faults += fault_count[g];
      continue;
    }
    line(attribution.groups[g], cells[g], fault_count[g], proved[g], missed);
  }
  if (clean_modules)
    line(std::to_string(clean_modules) + " modules with every fault detected", clean_cells, clean_faults, 0,
         std::vector<size_t>(variants.size(), 0));
  line("total", totals[0], totals[1], totals[2], undetected_total);

  std::vector<std::vector<size_t>> parts(4, std::vector<size_t>(variants.size() + 2, 0));
  std::vector<size_t> part_cells(4, 0);
  for (size_t c = 0; c < circuit.cells.size(); c++)
    if (attribution.enable[c]) part_cells[attribution.enable[c] + 1]++;
  part_cells[1] = attribution.inferred_gates;
  for (size_t i = 0; i < faults.size(); i++) {
    int part = attribution.enable_part(faults[i]);
    if (!part) continue;
    parts[part][0]++;
    parts[part][1] += untestable(variants[0].records[i]);
    for (size_t v = 0; v < variants.size(); v++) parts[part][v + 2] += !detected(variants[v].records[i]);
  }
  out << "\nenable logic of the inferred clock gates (clockgate$_N): " << attribution.inferred_gates
      << " gates, besides " << attribution.design_gates << " of the RTL\n";
  std::vector<size_t> all(variants.size(), 0);
  size_t all_cells = 0;
  size_t all_faults = 0;
  size_t all_proved = 0;
  const char *labels[4] = {"", "ENA pins", "fan-in cells shared with other logic", "fan-in cells feeding enables only"};
  for (int part = 1; part <= 3; part++) {
    std::vector<size_t> missed(parts[part].begin() + 2, parts[part].end());
    line(labels[part], part_cells[part], parts[part][0], parts[part][1], missed);
    if (part > 1) all_cells += part_cells[part];
    all_faults += parts[part][0];
    all_proved += parts[part][1];
    for (size_t v = 0; v < variants.size(); v++) all[v] += missed[v];
  }
  line("enable logic in all", all_cells, all_faults, all_proved, all);

  if (!attribution.used_spares.empty()) {
    out << "\nspare cells used by a fix, graded as logic (" << attribution.used_spares.size() << ")\n";
    for (const auto &name : attribution.used_spares) out << "  " << name << "\n";
  }
  if (!attribution.unparsed.empty()) {
    out << "\nunparsed cell names (" << attribution.unparsed.size() << ")\n";
    for (const auto &name : attribution.unparsed) out << "  " << name << "\n";
  }
  if (!attribution.unknown_gates.empty()) {
    out << "\nclock gates neither inferred nor of the RTL (" << attribution.unknown_gates.size() << ")\n";
    for (const auto &name : attribution.unknown_gates) out << "  " << name << "\n";
  }
}

void write_report(std::ostream &out, const Options &options, const Circuit &circuit, const std::vector<Fault> &faults,
                  const std::vector<Variant> &variants, size_t scan_flops, size_t other_flops,
                  const Attribution &attribution) {
  size_t pins = 0;
  for (const auto &cell : circuit.cells) pins += cell.pins.size();
  // The spares are graded apart and stay out of every coverage figure.
  std::vector<uint8_t> spare(faults.size());
  size_t spare_faults = 0;
  for (size_t i = 0; i < faults.size(); i++) spare_faults += spare[i] = attribution.spare[faults[i].cell];
  size_t graded = faults.size() - spare_faults;
  out << "level " << options.level << "\n";
  out << "cells with faults " << circuit.cells.size() << ", pins " << pins << ", stuck-at faults " << faults.size()
      << " (uncollapsed), " << spare_faults << " of them on spare cells and their ties, graded apart\n";
  out << "flat gates " << circuit.gates.size() << ", levels " << circuit.levels << ", scan flops " << scan_flops
      << ", flops outside the chains " << other_flops << ", SRAM macros " << circuit.black_boxes
      << ", physical-only cells " << circuit.ignored_cells << "\n";
  out << "patterns " << options.patterns << " capture and 64 chain test, seed " << options.seed << "\n\n";

  auto row = [&](const std::string &label, auto cell) {
    char text[64];
    std::snprintf(text, sizeof text, "%-40s", label.c_str());
    out << text;
    for (const auto &variant : variants) {
      std::snprintf(text, sizeof text, "%18s", cell(variant).c_str());
      out << text;
    }
    out << "\n";
  };
  row("", [](const Variant &variant) { return variant.name; });
  auto count = [&](const Variant &variant, auto test) {
    size_t n = 0;
    for (size_t i = 0; i < faults.size(); i++) n += !spare[i] && test(variant.records[i]);
    return n;
  };
  row("faults, spares apart", [&](const Variant &) { return std::to_string(graded); });
  row("detected in capture", [&](const Variant &v) {
    return std::to_string(count(v, [](const Record &r) { return r.block >= 0; }));
  });
  row("detected by the chain test only", [&](const Variant &v) {
    return std::to_string(count(v, [](const Record &r) { return r.chain; }));
  });
  row("fault coverage", [&](const Variant &v) {
    return percent(count(v, [](const Record &r) { return r.block >= 0 || r.chain; }), graded);
  });
  for (size_t blocks = 1; blocks < variants[0].blocks; blocks *= 4) {
    row("  capture coverage at " + std::to_string(blocks * 64) + " patterns", [&](const Variant &v) {
      return percent(count(v, [&](const Record &r) { return r.block >= 0 && r.block < static_cast<int>(blocks); }),
                     graded);
    });
  }
  row("  capture coverage at " + std::to_string(options.patterns) + " patterns", [&](const Variant &v) {
    return percent(count(v, [](const Record &r) { return r.block >= 0; }), graded);
  });
  row("spare-cell faults detected", [&](const Variant &v) {
    size_t found = 0;
    for (size_t i = 0; i < faults.size(); i++) found += spare[i] && detected(v.records[i]);
    return std::to_string(found) + " of " + std::to_string(spare_faults);
  });
  row("unknown captured bits per pattern", [&](const Variant &v) {
    char text[32];
    std::snprintf(text, sizeof text, "%.1f", v.unknown_captures);
    return std::string(text);
  });
  row("unknown output bits per pattern", [&](const Variant &v) {
    char text[32];
    std::snprintf(text, sizeof text, "%.1f", v.unknown_outputs);
    return std::string(text);
  });
  row("flops with unknown read data", [&](const Variant &v) { return std::to_string(v.hidden_flops); });
  row("load shifts until every flop is known", [&](const Variant &v) { return std::to_string(v.load_shifts); });
  row("flops still unknown after the load", [&](const Variant &v) { return std::to_string(v.unsettled_flops); });
  row("run time, s", [&](const Variant &v) {
    char text[32];
    std::snprintf(text, sizeof text, "%.1f", v.seconds);
    return std::string(text);
  });
  out << "\nundetected faults by class, spares apart\n";
  for (const auto &[name, reason] : class_reasons)
    row("  " + name, [&](const Variant &v) {
      return std::to_string(count(v, [&](const Record &r) { return r.status == name; }));
    });
  row("    other, excited in under 1% of patterns", [&](const Variant &v) {
    return std::to_string(count(v, [&](const Record &r) {
      return r.status == "other" && r.activations * 100 < options.patterns;
    }));
  });
  row("test coverage, untestable classes left out", [&](const Variant &v) {
    size_t untestable = count(v, [](const Record &r) {
      return r.status == "redundant" || r.status == "sram-pins-only" || r.status == "tie" || r.status == "test-mode";
    });
    return percent(count(v, [](const Record &r) { return r.block >= 0 || r.chain; }), graded - untestable);
  });

  if (variants.size() > 1) {
    size_t before = 0;
    size_t lost = 0;
    for (size_t i = 0; i < faults.size(); i++) {
      if (spare[i]) continue;
      bool first = variants[0].records[i].block >= 0 || variants[0].records[i].chain;
      bool second = variants[1].records[i].block >= 0 || variants[1].records[i].chain;
      before += first;
      lost += first && !second;
    }
    out << "\ndetected as built but not with the bypass unknown: " << lost << " of " << before << " ("
        << percent(lost, before) << ")\n";
  }

  write_modules(out, circuit, faults, variants, attribution);

  out << "\nclasses\n";
  for (const auto &[name, reason] : class_reasons) out << "  " << name << ": " << reason << "\n";

  for (const auto &variant : variants) {
    out << "\ncommonest cell pins among the undetected faults, spares apart, " << variant.name << "\n";
    for (const auto &[name, reason] : class_reasons) {
      std::map<std::string, size_t> groups;
      for (size_t i = 0; i < faults.size(); i++)
        if (!spare[i] && variant.records[i].status == name) groups[pin_kind(circuit, faults[i])]++;
      if (groups.empty()) continue;
      std::vector<std::pair<size_t, std::string>> sorted;
      for (const auto &[group, n] : groups) sorted.emplace_back(n, group);
      std::sort(sorted.rbegin(), sorted.rend());
      out << "  " << name << ":";
      for (size_t k = 0; k < sorted.size() && k < 5; k++) out << " " << sorted[k].second << " " << sorted[k].first;
      out << "\n";
    }
  }
}

int compare(const std::string &path, const Circuit &circuit, const std::vector<Fault> &faults,
            const Variant &variant) {
  std::ifstream stream(path);
  if (!stream) throw Failure(path + ": cannot open");
  std::map<std::string, std::string> expected;
  std::string line;
  int number = 0;
  while (std::getline(stream, line)) {
    number++;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string name, stuck, status, extra;
    if (!(fields >> name >> stuck >> status) || (fields >> extra) || (stuck != "sa0" && stuck != "sa1"))
      throw Failure(path + ":" + std::to_string(number) + ": cannot read: " + line);
    expected[name + " " + stuck] = status;
  }
  if (expected.empty()) throw Failure(path + ": no faults listed");
  size_t mismatches = 0;
  std::set<std::string> seen;
  for (size_t i = 0; i < faults.size(); i++) {
    std::string name = fault_name(circuit, faults[i]);
    seen.insert(name);
    auto found = expected.find(name);
    if (found == expected.end()) {
      std::cout << "mismatch: " << name << " simulated " << variant.records[i].status << ", not expected\n";
      mismatches++;
    } else if (found->second != variant.records[i].status) {
      std::cout << "mismatch: " << name << " expected " << found->second << ", simulated "
                << variant.records[i].status << "\n";
      mismatches++;
    }
  }
  for (const auto &[name, status] : expected)
    if (!seen.count(name)) {
      std::cout << "mismatch: " << name << " expected " << status << ", not in the fault list\n";
      mismatches++;
    }
  if (mismatches) {
    std::cout << "fault_sim: " << mismatches << " mismatches against " << path << "\n";
    return 1;
  }
  std::cout << "fault_sim: all " << faults.size() << " faults as expected in " << path << "\n";
  return 0;
}

int run(const Options &options) {
  auto start = std::chrono::steady_clock::now();
  Library library;
  for (const auto &path : options.liberty) library.read(path, false);
  for (const auto &path : options.macro_liberty) library.read(path, true);

  std::unordered_map<std::string, Module> modules;
  for (const auto &path : options.netlists) read_verilog(path, modules);
  Circuit circuit;
  circuit.opaque_modules = options.opaque;
  circuit.build(modules, options.top, library);
  circuit.levelize();
  Attribution attribution = attribute(circuit, modules.at(options.top), modules, library, options.level);

  // chains name the flops that are loaded and unloaded
  std::set<uint32_t> scan_inputs;
  auto mark_chains = [&](const std::string &path, const std::string &prefix) {
    for (const auto &chain : read_chains(path)) {
      std::string port = chain.scan_in.substr(0, chain.scan_in.find('['));
      for (uint32_t net : port_nets(circuit, port)) scan_inputs.insert(net);
      for (const auto &name : chain.flops) {
        auto found = circuit.flop_names.find(prefix + name);
        if (found == circuit.flop_names.end()) throw Failure(path + ": " + prefix + name + " is not a flop of the netlist");
        if (circuit.flops[found->second].scan) throw Failure(path + ": " + prefix + name + " is listed twice");
        circuit.flops[found->second].scan = true;
      }
    }
  };
  mark_chains(options.chains, "");
  for (const auto &[module, path] : options.block_chains) {
    if (std::find(options.opaque.begin(), options.opaque.end(), module) != options.opaque.end()) continue;
    size_t instances = 0;
    for (const auto &instance : modules.at(options.top).instances)
      if (instance.cell == module) {
        mark_chains(path, instance.name + "/");
        instances++;
      }
    if (instances == 0) throw Failure(options.top + " has no instance of " + module);
  }
  size_t scan_flops = 0;
  for (const auto &flop : circuit.flops) scan_flops += flop.scan;

  TestSetup capture_setup = read_sdc(options.capture_sdc);
  TestSetup shift_setup = read_sdc(options.shift_sdc);
  std::vector<std::string> capture_holds = options.hold;
  capture_holds.insert(capture_holds.end(), options.capture_hold.begin(), options.capture_hold.end());
  Mode capture_mode = make_mode(circuit, capture_setup, capture_holds, options.resets, true, scan_inputs);
  Mode shift_mode = make_mode(circuit, shift_setup, options.hold, options.resets, false, scan_inputs);
  std::vector<uint32_t> clocks = capture_mode.clocks;
  clocks.insert(clocks.end(), shift_mode.clocks.begin(), shift_mode.clocks.end());
  circuit.mark_clock_cone(clocks);

  std::vector<Fault> faults;
  for (uint32_t c = 0; c < circuit.cells.size(); c++)
    for (uint32_t p = 0; p < circuit.cells[c].pins.size(); p++) {
      faults.push_back(Fault{c, p, false});
      faults.push_back(Fault{c, p, true});
    }
  if (faults.empty()) throw Failure("no faults: the top module has no cells");

  std::vector<Scenario> scenarios;
  scenarios.push_back(analyse(circuit, {}, false, true));
  scenarios.push_back(analyse(circuit, {}, true, true));
  scenarios.push_back(analyse(circuit, capture_mode.held, true, true));
  scenarios.push_back(analyse(circuit, capture_mode.held, true, false));

  std::cout << "fault_sim: " << options.level << ": " << circuit.gates.size() << " gates, " << circuit.flops.size()
            << " flops (" << scan_flops << " in chains), " << faults.size() << " faults, read in "
            << std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count() << " s" << std::endl;

  std::vector<Variant> variants(1);
  variants[0].name = "bypass as built";
  if (!options.unknown_flops.empty()) {
    variants.emplace_back();
    variants[1].name = "bypass unknown";
  }
  simulate_variant(circuit, options, capture_mode, shift_mode, faults, variants[0]);
  classify(circuit, faults, scenarios, nullptr, variants[0]);
  std::cout << "fault_sim: " << variants[0].name << ": " << variants[0].seconds << " s" << std::endl;
  if (variants.size() > 1) {
    Circuit hidden = circuit;
    size_t count = hide_outputs(hidden, options.unknown_flops);
    variants[1].hidden_flops = count;
    simulate_variant(hidden, options, capture_mode, shift_mode, faults, variants[1]);
    classify(circuit, faults, scenarios, &variants[0], variants[1]);
    std::cout << "fault_sim: " << variants[1].name << ": " << count << " flops with unknown read data, "
              << variants[1].seconds << " s" << std::endl;
  }

  std::filesystem::create_directories(options.out);
  std::ofstream report(options.out + "/report.txt");
  write_report(report, options, circuit, faults, variants, scan_flops, circuit.flops.size() - scan_flops, attribution);
  write_report(std::cout, options, circuit, faults, variants, scan_flops, circuit.flops.size() - scan_flops,
               attribution);
  for (const auto &variant : variants) {
    std::string file = variant.name == "bypass as built" ? "faults.txt" : "faults-bypass-unknown.txt";
    std::ofstream list(options.out + "/" + file);
    for (size_t i = 0; i < faults.size(); i++)
      list << fault_name(circuit, faults[i]) << " " << variant.records[i].status << "\n";
  }
  std::ofstream placed(options.out + "/modules.txt");
  const char *enable_names[3] = {"-", "enable", "enable-only"};
  for (size_t c = 0; c < circuit.cells.size(); c++)
    placed << circuit.cells[c].name << " " << attribution.groups[attribution.group[c]] << " "
           << basis_name(attribution.basis[c]) << " " << enable_names[attribution.enable[c]] << "\n";
  placed.flush();
  report.flush();
  if (!report || !placed) throw Failure(options.out + "/report.txt or modules.txt: cannot write");
  if (!attribution.unparsed.empty())
    throw Failure(std::to_string(attribution.unparsed.size()) + " cell names give no module, listed in " + options.out +
                  "/report.txt");
  if (!attribution.unknown_gates.empty())
    throw Failure(std::to_string(attribution.unknown_gates.size()) +
                  " clock gates are neither inferred nor of the RTL, listed in " + options.out + "/report.txt");

  if (!options.expect.empty()) return compare(options.expect, circuit, faults, variants[0]);
  return 0;
}

}  // namespace

int main(int argc, char **argv) {
  try {
    return run(parse(argc, argv));
  } catch (const std::exception &error) {
    std::cerr << "fault_sim: " << error.what() << std::endl;
    return 2;
  }
}
