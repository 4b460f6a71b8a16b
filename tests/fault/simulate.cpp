// Bit-parallel three-valued simulation with event-driven fault propagation
#include "simulate.h"

#include <algorithm>

namespace {

constexpr size_t max_inputs = 32;

// Clock gate latch, open while the clock is low
Value latch(const Value &clock, const Value &enable, const Value &test) {
  uint64_t open = clock.zero & ~clock.one;
  Value data{enable.one | test.one, enable.zero & test.zero};
  return Value{(data.one & open) | ~open, (data.zero & open) | ~open};
}

// An unknown net moves only where one of its inputs moves, so a clock that a
// fault holds at an unknown level gives no edge.
uint64_t moved_output(const Value &before, const Value &after, uint64_t inputs_moved) {
  return differs(before, after) | (~(before.known() & after.known()) & inputs_moved);
}

void evaluate(const Circuit &circuit, std::vector<Value> &values, bool clock_high) {
  Value inputs[max_inputs];
  for (const auto &gate : circuit.gates) {
    if (clock_high && !gate.clock_cone) continue;
    if (gate.kind == GateKind::Latch) {
      values[gate.output] = latch(values[gate.inputs[0]], values[gate.inputs[1]], values[gate.inputs[2]]);
      continue;
    }
    for (size_t i = 0; i < gate.inputs.size(); i++) inputs[i] = values[gate.inputs[i]];
    values[gate.output] = circuit.programs[gate.program].run(inputs);
  }
}

}  // namespace

Value capture(const Circuit &circuit, const Flop &flop, const Value *pins_before, const Value *pins_after,
              uint64_t moved, const Value &stored) {
  Value buffer[max_inputs];
  size_t count = flop.pins.size();
  std::copy(pins_before, pins_before + count, buffer);
  buffer[count] = stored;
  Value next = circuit.programs[flop.next_program].run(buffer);
  Value clock_before = circuit.programs[flop.clock_program].run(pins_before);
  Value clock_after = circuit.programs[flop.clock_program].run(pins_after);
  uint64_t edge = (clock_before.zero & ~clock_before.one) & (clock_after.one & ~clock_after.zero);
  uint64_t stay = (clock_before.known() & clock_after.known() & ~edge) | ~moved;
  uint64_t open = ~(edge | stay);
  Value result{(edge & next.one) | (stay & stored.one) | (open & (next.one | stored.one)),
               (edge & next.zero) | (stay & stored.zero) | (open & (next.zero | stored.zero))};
  if (flop.async_program >= 0) {
    buffer[0] = result;
    std::copy(pins_after, pins_after + count, buffer + 1);
    result = circuit.programs[flop.async_program].run(buffer);
  }
  return result;
}

void apply_mode(const Circuit &circuit, const Mode &mode, Random &random, std::vector<Value> &values) {
  for (uint32_t net : circuit.inputs) values[net] = constant(false);
  for (uint32_t net : mode.random) values[net] = from_bits(random.next());
  for (uint32_t net : mode.resets) {
    uint64_t asserted = random.next() & random.next() & random.next();
    values[net] = from_bits(~asserted);
  }
  for (const auto &[net, bit] : mode.held) values[net] = constant(bit);
  for (uint32_t net : mode.clocks) values[net] = constant(false);
}

void run_good(const Circuit &circuit, const Mode &mode, Random &random, const std::vector<Value> &states,
              GoodMachine &good) {
  auto &before = good.before;
  before.assign(circuit.nets.size(), unknown());
  before[circuit.zero_net] = constant(false);
  before[circuit.one_net] = constant(true);
  apply_mode(circuit, mode, random, before);
  for (size_t f = 0; f < circuit.flops.size(); f++) before[circuit.flops[f].state] = states[f];
  evaluate(circuit, before, false);

  good.after = before;
  for (uint32_t net : mode.clocks) good.after[net] = constant(true);
  evaluate(circuit, good.after, true);
  good.moved.assign(circuit.nets.size(), 0);
  for (uint32_t net : mode.clocks) good.moved[net] = ~0ull;
  for (const auto &gate : circuit.gates) {
    if (!gate.clock_cone) continue;
    uint64_t inputs_moved = 0;
    for (uint32_t net : gate.inputs) inputs_moved |= good.moved[net];
    good.moved[gate.output] = moved_output(before[gate.output], good.after[gate.output], inputs_moved);
  }

  good.next.resize(circuit.flops.size());
  Value pins_before[max_inputs];
  Value pins_after[max_inputs];
  for (size_t f = 0; f < circuit.flops.size(); f++) {
    const Flop &flop = circuit.flops[f];
    uint64_t moved = 0;
    for (size_t i = 0; i < flop.pins.size(); i++) {
      pins_before[i] = before[flop.pins[i]];
      pins_after[i] = good.after[flop.pins[i]];
      moved |= good.moved[flop.pins[i]];
    }
    good.next[f] = capture(circuit, flop, pins_before, pins_after, moved, before[flop.effective]);
  }
}

FaultWorker::FaultWorker(const Circuit &circuit)
    : circuit_(circuit),
      before_(circuit.nets.size()),
      after_(circuit.nets.size()),
      moved_(circuit.nets.size()),
      stamp_before_(circuit.nets.size(), 0),
      stamp_after_(circuit.nets.size(), 0),
      gate_stamp_(circuit.gates.size(), 0),
      override_stamp_(circuit.gates.size(), 0),
      flop_stamp_(circuit.flops.size(), 0),
      buckets_(circuit.levels + 1) {}

void FaultWorker::schedule(uint32_t gate, uint32_t &lowest) {
  if (gate_stamp_[gate] == gate_epoch_) return;
  gate_stamp_[gate] = gate_epoch_;
  uint32_t level = circuit_.gates[gate].level;
  buckets_[level].push_back(gate);
  lowest = std::min(lowest, level);
}

void FaultWorker::touch_flops(uint32_t net) {
  for (uint32_t flop : circuit_.nets[net].flops) {
    if (flop_stamp_[flop] == epoch_) continue;
    flop_stamp_[flop] = epoch_;
    touched_flops_.push_back(flop);
  }
}

Outcome FaultWorker::simulate(const Fault &fault, const GoodMachine &good) {
  epoch_++;
  marked_.clear();
  touched_flops_.clear();
  changed_outputs_.clear();
  const Pin &pin = circuit_.cells[fault.cell].pins[fault.pin];
  const Value stuck = constant(fault.stuck);
  const uint32_t none = ~0u;
  const uint32_t stem = pin.output ? pin.net : none;

  if (!pin.output)
    for (const auto &sink : pin.sinks)
      if (sink.kind == Sink::GateInput) override_stamp_[sink.index] = epoch_;

  auto overridden = [&](Sink::Kind kind, uint32_t index, uint32_t slot) {
    for (const auto &sink : pin.sinks)
      if (sink.kind == kind && sink.index == index && sink.slot == slot) return true;
    return false;
  };
  auto value_before = [&](uint32_t net) -> const Value & {
    return stamp_before_[net] == epoch_ ? before_[net] : good.before[net];
  };
  auto value_after = [&](uint32_t net) -> const Value & {
    if (circuit_.nets[net].clock_cone) return stamp_after_[net] == epoch_ ? after_[net] : good.after[net];
    return value_before(net);
  };
  auto moved = [&](uint32_t net) -> uint64_t {
    if (!circuit_.nets[net].clock_cone) return 0;
    return stamp_after_[net] == epoch_ ? moved_[net] : good.moved[net];
  };

  Value inputs[max_inputs];
  uint32_t lowest;

  // clock low: the fault's effect through all logic
  gate_epoch_++;
  lowest = circuit_.levels;
  if (pin.output) {
    if (stuck != good.before[stem]) {
      before_[stem] = stuck;
      stamp_before_[stem] = epoch_;
      marked_.push_back(stem);
      for (uint32_t reader : circuit_.nets[stem].gates) schedule(reader, lowest);
      touch_flops(stem);
      if (circuit_.nets[stem].output) changed_outputs_.push_back(stem);
    }
  } else {
    for (const auto &sink : pin.sinks) {
      if (sink.kind == Sink::GateInput) {
        schedule(sink.index, lowest);
      } else if (flop_stamp_[sink.index] != epoch_) {
        flop_stamp_[sink.index] = epoch_;
        touched_flops_.push_back(sink.index);
      }
    }
  }
  for (uint32_t level = lowest; level < circuit_.levels; level++) {
    auto &bucket = buckets_[level];
    for (size_t k = 0; k < bucket.size(); k++) {
      uint32_t g = bucket[k];
      const Gate &gate = circuit_.gates[g];
      bool check = override_stamp_[g] == epoch_;
      for (size_t i = 0; i < gate.inputs.size(); i++)
        inputs[i] = check && overridden(Sink::GateInput, g, static_cast<uint32_t>(i)) ? stuck
                                                                                      : value_before(gate.inputs[i]);
      Value out = gate.kind == GateKind::Latch ? latch(inputs[0], inputs[1], inputs[2])
                                               : circuit_.programs[gate.program].run(inputs);
      if (gate.output == stem) out = stuck;
      if (out == good.before[gate.output]) continue;
      before_[gate.output] = out;
      stamp_before_[gate.output] = epoch_;
      marked_.push_back(gate.output);
      for (uint32_t reader : circuit_.nets[gate.output].gates) schedule(reader, lowest);
      touch_flops(gate.output);
      if (circuit_.nets[gate.output].output) changed_outputs_.push_back(gate.output);
    }
    bucket.clear();
  }

  // clock high: only the clock cone is evaluated again
  gate_epoch_++;
  lowest = circuit_.levels;
  auto schedule_cone = [&](uint32_t net) {
    for (uint32_t reader : circuit_.nets[net].gates)
      if (circuit_.gates[reader].clock_cone) schedule(reader, lowest);
  };
  if (pin.output && circuit_.nets[stem].clock_cone && (stuck != good.after[stem] || good.moved[stem])) {
    after_[stem] = stuck;
    moved_[stem] = 0;
    stamp_after_[stem] = epoch_;
    schedule_cone(stem);
    touch_flops(stem);
  }
  if (!pin.output)
    for (const auto &sink : pin.sinks)
      if (sink.kind == Sink::GateInput && circuit_.gates[sink.index].clock_cone) schedule(sink.index, lowest);
  for (uint32_t net : marked_)
    if (!circuit_.nets[net].clock_cone) schedule_cone(net);
  for (uint32_t level = lowest; level < circuit_.levels; level++) {
    auto &bucket = buckets_[level];
    for (size_t k = 0; k < bucket.size(); k++) {
      uint32_t g = bucket[k];
      const Gate &gate = circuit_.gates[g];
      bool check = override_stamp_[g] == epoch_;
      uint64_t inputs_moved = 0;
      for (size_t i = 0; i < gate.inputs.size(); i++) {
        if (check && overridden(Sink::GateInput, g, static_cast<uint32_t>(i))) {
          inputs[i] = stuck;
        } else {
          inputs[i] = value_after(gate.inputs[i]);
          inputs_moved |= moved(gate.inputs[i]);
        }
      }
      Value out = circuit_.programs[gate.program].run(inputs);
      uint64_t out_moved = moved_output(value_before(gate.output), out, inputs_moved);
      if (gate.output == stem) {
        out = stuck;
        out_moved = 0;
      }
      if (out == good.after[gate.output] && out_moved == good.moved[gate.output]) continue;
      after_[gate.output] = out;
      moved_[gate.output] = out_moved;
      stamp_after_[gate.output] = epoch_;
      schedule_cone(gate.output);
      touch_flops(gate.output);
    }
    bucket.clear();
  }

  // capture, then compare at the scan flops and the outputs
  Outcome outcome;
  Value pins_before[max_inputs];
  Value pins_after[max_inputs];
  for (uint32_t f : touched_flops_) {
    const Flop &flop = circuit_.flops[f];
    if (!flop.scan) continue;
    bool check = !pin.output;
    uint64_t clock_moved = 0;
    for (size_t i = 0; i < flop.pins.size(); i++) {
      bool forced = check && overridden(Sink::FlopPin, f, static_cast<uint32_t>(i));
      pins_before[i] = forced ? stuck : value_before(flop.pins[i]);
      pins_after[i] = forced ? stuck : value_after(flop.pins[i]);
      if (!forced) clock_moved |= moved(flop.pins[i]);
    }
    Value next = capture(circuit_, flop, pins_before, pins_after, clock_moved, value_before(flop.effective));
    outcome.detected |= differs(next, good.next[f]);
    outcome.possible |= maybe_differs(next, good.next[f]);
  }
  for (uint32_t net : changed_outputs_) {
    outcome.detected |= differs(before_[net], good.before[net]);
    outcome.possible |= maybe_differs(before_[net], good.before[net]);
  }
  return outcome;
}
