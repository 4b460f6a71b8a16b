// Good and faulty machines over one block of 64 patterns
#pragma once

#include "circuit.h"

struct Random {
  uint64_t state;
  uint64_t next() {
    uint64_t z = (state += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
  }
};

// How the tester drives the inputs in one mode
struct Mode {
  std::vector<std::pair<uint32_t, bool>> held;
  std::vector<uint32_t> clocks;  // low, then pulsed high
  std::vector<uint32_t> resets;  // active low, asserted in one pattern of eight
  std::vector<uint32_t> random;  // every other input not listed is held at 0
};

struct GoodMachine {
  std::vector<Value> before;  // clock low, where the outputs are strobed
  std::vector<Value> after;   // capture clock high
  std::vector<uint64_t> moved;  // patterns in which a clock cone net may change between the two
  std::vector<Value> next;    // flop states after the pulse
};

struct Fault {
  uint32_t cell;
  uint32_t pin;
  bool stuck;
};

struct Outcome {
  uint64_t detected = 0;
  uint64_t possible = 0;  // one machine known and the other not, at an observed point
};

// moved: patterns in which the clock pins may change at all
Value capture(const Circuit &circuit, const Flop &flop, const Value *pins_before, const Value *pins_after,
              uint64_t moved, const Value &stored);

// Sets the inputs for one block, clocks low
void apply_mode(const Circuit &circuit, const Mode &mode, Random &random, std::vector<Value> &values);

// One clock pulse of the good machine from the given flop states
void run_good(const Circuit &circuit, const Mode &mode, Random &random, const std::vector<Value> &states,
              GoodMachine &good);

class FaultWorker {
 public:
  explicit FaultWorker(const Circuit &circuit);
  Outcome simulate(const Fault &fault, const GoodMachine &good);

 private:
  const Circuit &circuit_;
  std::vector<Value> before_;
  std::vector<Value> after_;
  std::vector<uint64_t> moved_;
  std::vector<uint32_t> stamp_before_;
  std::vector<uint32_t> stamp_after_;
  std::vector<uint32_t> gate_stamp_;
  std::vector<uint32_t> override_stamp_;
  std::vector<uint32_t> flop_stamp_;
  std::vector<std::vector<uint32_t>> buckets_;
  std::vector<uint32_t> marked_;
  std::vector<uint32_t> touched_flops_;
  std::vector<uint32_t> changed_outputs_;
  uint32_t epoch_ = 0;
  uint32_t gate_epoch_ = 0;

  void schedule(uint32_t gate, uint32_t &lowest);
  void touch_flops(uint32_t net);
};
