// Gate-level circuit for the stuck-at fault simulator
#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

struct Failure : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// Three-valued logic on 64 patterns at once. A bit of `one` is set where the
// value may be 1 and a bit of `zero` where it may be 0, so an unknown has both.
struct Value {
  uint64_t one;
  uint64_t zero;
  bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
  bool operator!=(const Value &other) const { return !(*this == other); }
  uint64_t known() const { return one ^ zero; }
};

inline Value constant(bool bit) { return bit ? Value{~0ull, 0} : Value{0, ~0ull}; }
inline Value unknown() { return Value{~0ull, ~0ull}; }
inline Value from_bits(uint64_t bits) { return Value{bits, ~bits}; }

// Patterns in which the two values are both known and differ
inline uint64_t differs(const Value &a, const Value &b) { return a.known() & b.known() & (a.one ^ b.one); }

// Patterns in which one value is known and the other is not
inline uint64_t maybe_differs(const Value &a, const Value &b) { return a.known() ^ b.known(); }

// Cell functions
enum class Op : uint8_t { Load, Zero, One, Not, And, Or, Xor };

struct Step {
  Op op;
  uint16_t a = 0;
  uint16_t b = 0;
};

struct Program {
  std::vector<Step> steps;
  Value run(const Value *inputs) const;
};

// Liberty function over the named inputs
Program compile_function(const std::string &text, const std::vector<std::string> &names);

// Liberty
enum class CellKind { Logic, Flop, ClockGate, BlackBox, Latch };

struct CellModel {
  std::string name;
  CellKind kind = CellKind::Logic;
  std::vector<std::string> inputs;
  std::vector<std::string> outputs;
  std::unordered_map<std::string, std::string> functions;
  std::string state;
  std::string state_inverse;
  std::string next_state;
  std::string clocked_on;
  std::string clear;
  std::string preset;
  std::string gate_clock;
  std::string gate_enable;
  std::string gate_test;
  std::string gate_output;
  int input_index(const std::string &pin) const;
  bool is_output(const std::string &pin) const;
};

struct Library {
  std::unordered_map<std::string, CellModel> cells;
  void read(const std::string &path, bool black_boxes);
  const CellModel *find(const std::string &name) const;
};

// Structural Verilog
struct Connection {
  std::string pin;
  std::vector<std::string> bits;  // most significant first, "" where open
};

struct Instance {
  std::string cell;
  std::string name;
  std::vector<Connection> connections;
};

struct Declaration {
  std::string direction;  // input, output, inout or wire
  int msb = 0;
  int lsb = 0;
  bool bus = false;
};

struct Module {
  std::string name;
  std::vector<std::string> ports;
  std::unordered_map<std::string, Declaration> declarations;
  std::vector<Instance> instances;
  std::vector<std::string> port_bits(const std::string &port) const;
};

void read_verilog(const std::string &path, std::unordered_map<std::string, Module> &modules);

// Flat circuit
enum class GateKind : uint8_t { Logic, Latch };

struct Sink {
  enum Kind : uint8_t { GateInput, FlopPin } kind;
  uint32_t index;  // gate or flop
  uint32_t slot;
};

struct Gate {
  GateKind kind = GateKind::Logic;
  uint32_t program = 0;
  std::vector<uint32_t> inputs;
  uint32_t output = 0;
  uint32_t level = 0;
  bool clock_cone = false;
};

struct Flop {
  std::string name;
  uint32_t model = 0;
  std::vector<uint32_t> pins;  // net of each model input
  uint32_t state = 0;          // source net of the stored value
  uint32_t effective = 0;      // state after the asynchronous controls
  int32_t async_program = -1;  // inputs: stored value, then the pins
  uint32_t next_program = 0;   // inputs: the pins, then the stored value
  uint32_t clock_program = 0;  // inputs: the pins
  bool scan = false;
};

struct Pin {
  std::string name;
  bool output = false;
  uint32_t net = 0;
  std::vector<Sink> sinks;
};

struct Cell {
  std::string name;
  std::string type;
  std::vector<Pin> pins;
  bool tie = false;
};

enum class Driver : uint8_t { None, Gate, Input, State, Unknown, Constant };

struct Net {
  std::string name;
  Driver driver = Driver::None;
  uint32_t gate = 0;
  std::vector<uint32_t> gates;  // gate inputs that read the net
  std::vector<uint32_t> flops;  // flops that read the net
  bool output = false;          // a primary output
  bool clock_cone = false;
};

struct Circuit {
  std::vector<Net> nets;
  std::vector<Gate> gates;  // in level order after levelize()
  std::vector<Flop> flops;
  std::vector<Cell> cells;  // cells that carry faults
  std::vector<Program> programs;
  std::vector<CellModel> models;
  std::vector<uint32_t> inputs;
  std::vector<uint32_t> outputs;
  std::unordered_map<std::string, uint32_t> input_ports;  // port bit to net
  std::unordered_map<std::string, uint32_t> flop_names;
  uint32_t unknown_net = 0;
  uint32_t zero_net = 0;
  uint32_t one_net = 0;
  uint32_t levels = 0;
  std::vector<std::string> opaque_modules;  // instances taken as black boxes
  size_t ignored_cells = 0;
  size_t black_boxes = 0;

  uint32_t add_net(const std::string &name);
  uint32_t add_program(const std::string &function, const std::vector<std::string> &names);
  void build(const std::unordered_map<std::string, Module> &modules, const std::string &top, const Library &library);
  void levelize();
  void mark_clock_cone(const std::vector<uint32_t> &clock_inputs);

 private:
  std::unordered_map<std::string, uint32_t> program_index_;
  std::unordered_map<std::string, uint32_t> model_index_;
  void instantiate(const std::unordered_map<std::string, Module> &modules, const Module &module,
                   const std::string &prefix, std::unordered_map<std::string, uint32_t> &nets,
                   const Library &library, bool faulted);
  uint32_t model(const CellModel &cell);
  void add_leaf(const Instance &instance, const CellModel &cell, const std::string &name,
                const std::vector<std::pair<std::string, std::vector<uint32_t>>> &pins, bool faulted);
  void drive(uint32_t net, Driver driver, uint32_t gate);
};

// Scan chains as written by chain stitching
struct Chain {
  std::string scan_in;
  std::string scan_out;
  std::vector<std::string> flops;
};

std::vector<Chain> read_chains(const std::string &path);

// Ports named by create_clock and set_case_analysis in an SDC
struct TestSetup {
  std::vector<std::string> clocks;
  std::vector<std::pair<std::string, bool>> held;
};

TestSetup read_sdc(const std::string &path);

std::string unescape(const std::string &name);
