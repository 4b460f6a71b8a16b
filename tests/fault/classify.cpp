// Constant propagation and observability for the classes of undetected faults
#include "classify.h"

#include <algorithm>

namespace {

bool is_constant(const Value &value) { return value.known() == ~0ull; }

// Whether the result can change with input `slot` for some value of the inputs
// that are not constant. Inputs with the same variable carry the same value.
bool sensitive(const Program &program, const Value *values, const int *variables, size_t count, size_t slot) {
  std::vector<int> free;
  for (size_t i = 0; i < count; i++)
    if (i != slot && variables[i] >= 0 && !is_constant(values[i]) &&
        std::find(free.begin(), free.end(), variables[i]) == free.end())
      free.push_back(variables[i]);
  if (free.size() > 12) return true;
  size_t combinations = size_t{1} << free.size();
  Value inputs[32];
  for (size_t base = 0; base < combinations; base += 64) {
    for (size_t i = 0; i < count; i++) {
      inputs[i] = values[i];
      if (i == slot || variables[i] < 0 || is_constant(values[i])) continue;
      size_t position = std::find(free.begin(), free.end(), variables[i]) - free.begin();
      uint64_t bits = 0;
      for (size_t k = 0; k < 64; k++)
        if (((base + k) >> position) & 1) bits |= uint64_t{1} << k;
      inputs[i] = from_bits(bits);
    }
    inputs[slot] = constant(false);
    Value low = program.run(inputs);
    inputs[slot] = constant(true);
    Value high = program.run(inputs);
    uint64_t used = combinations - base >= 64 ? ~0ull : (uint64_t{1} << (combinations - base)) - 1;
    if (~(low.known() & high.known() & ~(low.one ^ high.one)) & used) return true;
  }
  return false;
}

bool gate_blocked(const Circuit &circuit, const std::vector<Value> &constants, uint32_t g, uint32_t slot) {
  const Gate &gate = circuit.gates[g];
  if (gate.kind == GateKind::Latch) {
    if (slot == 0) return false;
    const Value &other = constants[gate.inputs[slot == 1 ? 2 : 1]];
    return is_constant(other) && other.one == ~0ull;
  }
  Value values[32];
  int variables[32];
  for (size_t i = 0; i < gate.inputs.size(); i++) {
    values[i] = constants[gate.inputs[i]];
    variables[i] = static_cast<int>(gate.inputs[i]);
  }
  return !sensitive(circuit.programs[gate.program], values, variables, gate.inputs.size(), slot);
}

bool pin_observable(const Circuit &circuit, const Scenario &scenario, uint32_t f, uint32_t slot) {
  if (!scenario.flop_observed[f]) return false;
  const Flop &flop = circuit.flops[f];
  const auto &constants = scenario.constants;
  size_t count = flop.pins.size();
  Value values[32];
  int variables[32];
  for (size_t i = 0; i < count; i++) {
    values[i] = constants[flop.pins[i]];
    variables[i] = static_cast<int>(flop.pins[i]);
  }

  // a clock pin is seen as long as it is not held
  Value free_values[32];
  for (size_t i = 0; i < count; i++) free_values[i] = unknown();
  if (sensitive(circuit.programs[flop.clock_program], free_values, variables, count, slot))
    return !is_constant(constants[flop.pins[slot]]);

  // the stored value is a variable of its own
  values[count] = unknown();
  variables[count] = static_cast<int>(circuit.nets.size());
  if (sensitive(circuit.programs[flop.next_program], values, variables, count + 1, slot)) return true;

  if (flop.async_program >= 0) {
    Value async_values[32];
    int async_variables[32];
    async_values[0] = unknown();
    async_variables[0] = static_cast<int>(circuit.nets.size());
    for (size_t i = 0; i < count; i++) {
      async_values[i + 1] = values[i];
      async_variables[i + 1] = variables[i];
    }
    if (sensitive(circuit.programs[flop.async_program], async_values, async_variables, count + 1, slot + 1))
      return true;
  }
  return false;
}

}  // namespace

Scenario analyse(const Circuit &circuit, const std::vector<std::pair<uint32_t, bool>> &held, bool ties,
                 bool sequential) {
  Scenario scenario;
  auto &constants = scenario.constants;
  constants.assign(circuit.nets.size(), unknown());
  if (ties) {
    constants[circuit.zero_net] = constant(false);
    constants[circuit.one_net] = constant(true);
  }
  for (const auto &[net, bit] : held) constants[net] = constant(bit);
  Value inputs[32];
  for (const auto &gate : circuit.gates) {
    if (gate.kind == GateKind::Latch) {
      const Value &enable = constants[gate.inputs[1]];
      const Value &test = constants[gate.inputs[2]];
      constants[gate.output] = Value{enable.one | test.one, enable.zero & test.zero};
      continue;
    }
    if (gate.inputs.empty() && !ties) continue;
    for (size_t i = 0; i < gate.inputs.size(); i++) inputs[i] = constants[gate.inputs[i]];
    constants[gate.output] = circuit.programs[gate.program].run(inputs);
  }

  scenario.flop_observed.assign(circuit.flops.size(), 0);
  for (size_t f = 0; f < circuit.flops.size(); f++) scenario.flop_observed[f] = circuit.flops[f].scan;
  auto &observable = scenario.observable;
  while (true) {
    observable.assign(circuit.nets.size(), 0);
    for (uint32_t net : circuit.outputs) observable[net] = 1;
    for (uint32_t f = 0; f < circuit.flops.size(); f++)
      for (uint32_t i = 0; i < circuit.flops[f].pins.size(); i++)
        if (pin_observable(circuit, scenario, f, i)) observable[circuit.flops[f].pins[i]] = 1;
    for (size_t k = circuit.gates.size(); k-- > 0;) {
      const Gate &gate = circuit.gates[k];
      if (!observable[gate.output]) continue;
      for (uint32_t slot = 0; slot < gate.inputs.size(); slot++)
        if (!gate_blocked(circuit, constants, static_cast<uint32_t>(k), slot)) observable[gate.inputs[slot]] = 1;
    }
    if (!sequential) break;

    // a flop outside the chains is seen through whatever its output reaches
    bool changed = false;
    for (size_t f = 0; f < circuit.flops.size(); f++) {
      if (scenario.flop_observed[f] || !observable[circuit.flops[f].state]) continue;
      scenario.flop_observed[f] = 1;
      changed = true;
    }
    if (!changed) break;
  }
  return scenario;
}

bool redundant_in_cell(const Circuit &circuit, const Fault &fault) {
  const Pin &pin = circuit.cells[fault.cell].pins[fault.pin];
  if (pin.output || pin.sinks.empty()) return false;
  for (const auto &sink : pin.sinks) {
    if (sink.kind != Sink::GateInput) return false;
    const Gate &gate = circuit.gates[sink.index];
    if (gate.kind != GateKind::Logic) return false;
    std::vector<uint32_t> distinct;
    for (uint32_t net : gate.inputs)
      if (std::find(distinct.begin(), distinct.end(), net) == distinct.end()) distinct.push_back(net);
    if (distinct.size() == gate.inputs.size() || distinct.size() > 12) return false;

    // every assignment of the distinct nets, 64 at a time
    size_t combinations = size_t{1} << distinct.size();
    for (size_t base = 0; base < combinations; base += 64) {
      Value inputs[32];
      for (size_t i = 0; i < gate.inputs.size(); i++) {
        size_t variable = std::find(distinct.begin(), distinct.end(), gate.inputs[i]) - distinct.begin();
        uint64_t bits = 0;
        for (size_t k = 0; k < 64; k++)
          if (((base + k) >> variable) & 1) bits |= uint64_t{1} << k;
        inputs[i] = from_bits(bits);
      }
      Value normal = circuit.programs[gate.program].run(inputs);
      inputs[sink.slot] = constant(fault.stuck);
      Value faulty = circuit.programs[gate.program].run(inputs);
      uint64_t used = combinations - base >= 64 ? ~0ull : (uint64_t{1} << (combinations - base)) - 1;
      if ((normal.one ^ faulty.one) & used) return false;
    }
  }
  return true;
}

bool testable(const Circuit &circuit, const Scenario &scenario, const Fault &fault) {
  const Pin &pin = circuit.cells[fault.cell].pins[fault.pin];
  const Value &value = scenario.constants[pin.net];
  if (is_constant(value) && (value.one == ~0ull) == fault.stuck) return false;
  if (pin.output) return scenario.observable[pin.net];
  for (const auto &sink : pin.sinks) {
    if (sink.kind == Sink::GateInput) {
      if (scenario.observable[circuit.gates[sink.index].output] &&
          !gate_blocked(circuit, scenario.constants, sink.index, sink.slot))
        return true;
    } else if (pin_observable(circuit, scenario, sink.index, sink.slot)) {
      return true;
    }
  }
  return false;
}
