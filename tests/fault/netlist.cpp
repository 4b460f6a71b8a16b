// Netlist, chains and constraints into a flat circuit
#include <algorithm>
#include <cctype>
#include <fstream>
#include <regex>
#include <sstream>

#include "circuit.h"

namespace {

std::string read_text(const std::string &path) {
  std::ifstream stream(path);
  if (!stream) throw Failure(path + ": cannot open");
  std::stringstream buffer;
  buffer << stream.rdbuf();
  return buffer.str();
}

bool identifier_char(char c) { return std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '$'; }

// Replaces a whole name in a Liberty function
std::string substitute(const std::string &text, const std::string &name, const std::string &replacement) {
  std::string result;
  size_t i = 0;
  while (i < text.size()) {
    if (identifier_char(text[i])) {
      size_t start = i;
      while (i < text.size() && identifier_char(text[i])) i++;
      std::string word = text.substr(start, i - start);
      result += word == name ? replacement : word;
    } else {
      result += text[i++];
    }
  }
  return result;
}

bool mentions(const std::string &text, const std::string &name) { return substitute(text, name, "") != text; }

struct Token {
  enum Kind { End, Name, Number, Symbol } kind;
  std::string text;
  int line;
};

class Lexer {
 public:
  Lexer(const std::string &text, const std::string &path) : text_(text), path_(path) { advance(); }

  const Token &peek() const { return current_; }

  Token take() {
    Token token = current_;
    advance();
    return token;
  }

  bool accept(const std::string &symbol) {
    if (current_.kind == Token::Symbol && current_.text == symbol) {
      advance();
      return true;
    }
    return false;
  }

  void expect(const std::string &symbol) {
    if (!accept(symbol)) fail("expected '" + symbol + "', found '" + current_.text + "'");
  }

  std::string name() {
    if (current_.kind != Token::Name) fail("expected a name, found '" + current_.text + "'");
    return take().text;
  }

  int number() {
    if (current_.kind != Token::Number) fail("expected a number, found '" + current_.text + "'");
    return std::stoi(take().text);
  }

  [[noreturn]] void fail(const std::string &message) const {
    throw Failure(path_ + ":" + std::to_string(current_.line) + ": " + message);
  }

 private:
  const std::string &text_;
  std::string path_;
  size_t position_ = 0;
  int line_ = 1;
  Token current_{Token::End, "", 1};

  void advance() {
    while (position_ < text_.size()) {
      char c = text_[position_];
      if (c == '\n') {
        line_++;
        position_++;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        position_++;
      } else if (text_.compare(position_, 2, "//") == 0) {
        while (position_ < text_.size() && text_[position_] != '\n') position_++;
      } else if (text_.compare(position_, 2, "/*") == 0 || text_.compare(position_, 2, "(*") == 0) {
        std::string end = text_[position_] == '/' ? "*/" : "*)";
        size_t stop = text_.find(end, position_ + 2);
        if (stop == std::string::npos) {
          current_ = Token{Token::End, "", line_};
          fail("comment not closed");
        }
        for (size_t i = position_; i < stop; i++) line_ += text_[i] == '\n';
        position_ = stop + 2;
      } else {
        break;
      }
    }
    if (position_ >= text_.size()) {
      current_ = Token{Token::End, "<end>", line_};
      return;
    }
    char c = text_[position_];
    size_t start = position_;
    if (c == '\\') {
      while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_]))) position_++;
      current_ = Token{Token::Name, text_.substr(start + 1, position_ - start - 1), line_};
    } else if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
      while (position_ < text_.size() && identifier_char(text_[position_])) position_++;
      current_ = Token{Token::Name, text_.substr(start, position_ - start), line_};
    } else if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
      while (position_ < text_.size() &&
             (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '\'' ||
              text_[position_] == '_'))
        position_++;
      current_ = Token{Token::Number, text_.substr(start, position_ - start), line_};
    } else {
      position_++;
      current_ = Token{Token::Symbol, std::string(1, c), line_};
    }
  }
};

// A connection before the module's declarations are known
struct Part {
  std::string name;
  bool select = false;
  int msb = 0;
  int lsb = 0;
  std::vector<std::string> constant;  // "$0" and "$1", most significant first
};

struct RawInstance {
  Instance instance;
  std::vector<std::vector<Part>> expressions;
};

std::vector<std::string> constant_bits(const std::string &text, const Lexer &lexer) {
  size_t quote = text.find('\'');
  if (quote == std::string::npos) lexer.fail("unsized constant " + text);
  int width = std::stoi(text.substr(0, quote));
  char base = static_cast<char>(std::tolower(static_cast<unsigned char>(text.at(quote + 1))));
  std::string digits = text.substr(quote + 2);
  std::vector<int> bits;
  for (char digit : digits) {
    if (digit == '_') continue;
    int value;
    if (base == 'b') {
      value = digit - '0';
      if (value < 0 || value > 1) lexer.fail("constant " + text + " is not 0 or 1 in every bit");
      bits.push_back(value);
    } else if (base == 'h') {
      value = std::isdigit(static_cast<unsigned char>(digit)) ? digit - '0'
                                                                : std::tolower(static_cast<unsigned char>(digit)) - 'a' + 10;
      if (value < 0 || value > 15) lexer.fail("constant " + text + " is not 0 or 1 in every bit");
      for (int bit = 3; bit >= 0; bit--) bits.push_back((value >> bit) & 1);
    } else {
      lexer.fail("constant base of " + text);
    }
  }
  std::vector<std::string> result;
  for (int i = 0; i < width; i++) {
    int from_end = width - 1 - i;
    int index = static_cast<int>(bits.size()) - 1 - from_end;
    result.push_back(index >= 0 && bits[index] ? "$1" : "$0");
  }
  return result;
}

void read_expression(Lexer &lexer, std::vector<Part> &parts) {
  if (lexer.accept("{")) {
    if (!lexer.accept("}")) {
      do {
        read_expression(lexer, parts);
      } while (lexer.accept(","));
      lexer.expect("}");
    }
    return;
  }
  if (lexer.peek().kind == Token::Number) {
    Part part;
    part.constant = constant_bits(lexer.take().text, lexer);
    parts.push_back(part);
    return;
  }
  Part part;
  part.name = lexer.name();
  if (lexer.accept("[")) {
    part.select = true;
    part.msb = part.lsb = lexer.number();
    if (lexer.accept(":")) part.lsb = lexer.number();
    lexer.expect("]");
  }
  parts.push_back(part);
}

std::vector<std::string> expand(const std::vector<Part> &parts, const Module &module) {
  std::vector<std::string> bits;
  for (const auto &part : parts) {
    if (!part.constant.empty()) {
      bits.insert(bits.end(), part.constant.begin(), part.constant.end());
      continue;
    }
    auto declared = module.declarations.find(part.name);
    bool bus = declared != module.declarations.end() && declared->second.bus;
    if (part.select) {
      int step = part.msb >= part.lsb ? -1 : 1;
      for (int i = part.msb;; i += step) {
        bits.push_back(part.name + "[" + std::to_string(i) + "]");
        if (i == part.lsb) break;
      }
    } else if (bus) {
      int step = declared->second.msb >= declared->second.lsb ? -1 : 1;
      for (int i = declared->second.msb;; i += step) {
        bits.push_back(part.name + "[" + std::to_string(i) + "]");
        if (i == declared->second.lsb) break;
      }
    } else {
      bits.push_back(part.name);
    }
  }
  return bits;
}

Module read_module(Lexer &lexer) {
  Module module;
  module.name = lexer.name();
  std::vector<RawInstance> raw;
  if (lexer.accept("(")) {
    if (!lexer.accept(")")) {
      do {
        module.ports.push_back(lexer.name());
      } while (lexer.accept(","));
      lexer.expect(")");
    }
  }
  lexer.expect(";");
  while (true) {
    if (lexer.peek().kind == Token::End) lexer.fail("endmodule missing in " + module.name);
    std::string word = lexer.name();
    if (word == "endmodule") break;
    if (word == "input" || word == "output" || word == "inout" || word == "wire") {
      Declaration declaration;
      declaration.direction = word;
      if (lexer.accept("[")) {
        declaration.bus = true;
        declaration.msb = lexer.number();
        lexer.expect(":");
        declaration.lsb = lexer.number();
        lexer.expect("]");
      }
      do {
        std::string name = lexer.name();
        auto &entry = module.declarations[name];
        if (entry.direction.empty() || entry.direction == "wire") {
          entry = declaration;
        }
      } while (lexer.accept(","));
      lexer.expect(";");
      continue;
    }
    if (word == "assign" || word == "always" || word == "initial" || word == "reg" || word == "supply0" ||
        word == "supply1" || word == "tri")
      lexer.fail("'" + word + "' is not a structural netlist statement");
    RawInstance item;
    item.instance.cell = word;
    if (lexer.accept("#")) lexer.fail("parameters on instance of " + word);
    item.instance.name = lexer.name();
    lexer.expect("(");
    if (!lexer.accept(")")) {
      do {
        lexer.expect(".");
        Connection connection;
        connection.pin = lexer.name();
        lexer.expect("(");
        std::vector<Part> parts;
        if (!lexer.accept(")")) {
          read_expression(lexer, parts);
          lexer.expect(")");
        }
        item.instance.connections.push_back(connection);
        item.expressions.push_back(parts);
      } while (lexer.accept(","));
      lexer.expect(")");
    }
    lexer.expect(";");
    raw.push_back(std::move(item));
  }
  for (auto &item : raw) {
    for (size_t i = 0; i < item.expressions.size(); i++)
      item.instance.connections[i].bits = expand(item.expressions[i], module);
    module.instances.push_back(std::move(item.instance));
  }
  return module;
}

}  // namespace

std::string unescape(const std::string &name) {
  std::string result;
  for (size_t i = 0; i < name.size(); i++) {
    if (name[i] == '\\' && i + 1 < name.size()) i++;
    result += name[i];
  }
  return result;
}

std::vector<std::string> Module::port_bits(const std::string &port) const {
  std::vector<Part> parts(1);
  parts[0].name = port;
  return expand(parts, *this);
}

void read_verilog(const std::string &path, std::unordered_map<std::string, Module> &modules) {
  std::string text = read_text(path);
  Lexer lexer(text, path);
  size_t count = 0;
  while (lexer.peek().kind != Token::End) {
    std::string word = lexer.name();
    if (word != "module") lexer.fail("expected module, found " + word);
    Module module = read_module(lexer);
    if (modules.count(module.name)) lexer.fail("module " + module.name + " defined twice");
    modules.emplace(module.name, std::move(module));
    count++;
  }
  if (count == 0) throw Failure(path + ": no module");
}

uint32_t Circuit::add_net(const std::string &name) {
  nets.emplace_back();
  nets.back().name = name;
  return static_cast<uint32_t>(nets.size() - 1);
}

uint32_t Circuit::add_program(const std::string &function, const std::vector<std::string> &names) {
  std::string key = function + "\x01";
  for (const auto &name : names) key += name + "\x01";
  auto found = program_index_.find(key);
  if (found != program_index_.end()) return found->second;
  programs.push_back(compile_function(function, names));
  uint32_t index = static_cast<uint32_t>(programs.size() - 1);
  program_index_[key] = index;
  return index;
}

uint32_t Circuit::model(const CellModel &cell) {
  auto found = model_index_.find(cell.name);
  if (found != model_index_.end()) return found->second;
  models.push_back(cell);
  uint32_t index = static_cast<uint32_t>(models.size() - 1);
  model_index_[cell.name] = index;
  return index;
}

void Circuit::drive(uint32_t net, Driver driver, uint32_t gate) {
  if (nets[net].driver != Driver::None) throw Failure("net " + nets[net].name + " has two drivers");
  nets[net].driver = driver;
  nets[net].gate = gate;
}

void Circuit::build(const std::unordered_map<std::string, Module> &modules, const std::string &top,
                    const Library &library) {
  auto found = modules.find(top);
  if (found == modules.end()) throw Failure("no module " + top);
  const Module &module = found->second;

  unknown_net = add_net("$unknown");
  drive(unknown_net, Driver::Unknown, 0);
  zero_net = add_net("$0");
  drive(zero_net, Driver::Constant, 0);
  one_net = add_net("$1");
  drive(one_net, Driver::Constant, 1);

  std::unordered_map<std::string, uint32_t> scope;
  for (const auto &port : module.ports) {
    auto declared = module.declarations.find(port);
    if (declared == module.declarations.end()) throw Failure(top + ": port " + port + " not declared");
    for (const auto &bit : module.port_bits(port)) {
      uint32_t net = add_net(bit);
      scope[bit] = net;
      if (declared->second.direction == "input") {
        drive(net, Driver::Input, 0);
        inputs.push_back(net);
        input_ports[bit] = net;
      } else if (declared->second.direction == "output") {
        nets[net].output = true;
        outputs.push_back(net);
      } else {
        throw Failure(top + ": port " + port + " is " + declared->second.direction);
      }
    }
  }
  instantiate(modules, module, "", scope, library, true);
  for (uint32_t net : outputs)
    if (nets[net].driver == Driver::None) throw Failure("output " + nets[net].name + " is not driven");
}

void Circuit::instantiate(const std::unordered_map<std::string, Module> &modules, const Module &module,
                          const std::string &prefix, std::unordered_map<std::string, uint32_t> &scope,
                          const Library &library, bool faulted) {
  auto lookup = [&](const std::string &bit) -> uint32_t {
    if (bit == "$0") return zero_net;
    if (bit == "$1") return one_net;
    auto found = scope.find(bit);
    if (found != scope.end()) return found->second;
    uint32_t net = add_net(prefix + bit);
    scope[bit] = net;
    return net;
  };

  for (const auto &instance : module.instances) {
    std::string name = prefix + instance.name;
    auto child = modules.find(instance.cell);
    bool opaque = std::find(opaque_modules.begin(), opaque_modules.end(), instance.cell) != opaque_modules.end();
    if (child != modules.end() && opaque) {
      black_boxes++;
      for (const auto &connection : instance.connections) {
        auto declared = child->second.declarations.find(connection.pin);
        if (declared == child->second.declarations.end())
          throw Failure(name + ": " + instance.cell + " has no port " + connection.pin);
        if (declared->second.direction != "output") continue;
        for (const auto &bit : connection.bits)
          if (!bit.empty()) drive(lookup(bit), Driver::Unknown, 0);
      }
      continue;
    }
    if (child != modules.end()) {
      const Module &sub = child->second;
      std::unordered_map<std::string, uint32_t> inner;
      for (const auto &connection : instance.connections) {
        auto declared = sub.declarations.find(connection.pin);
        if (declared == sub.declarations.end() || declared->second.direction == "wire")
          throw Failure(name + ": " + instance.cell + " has no port " + connection.pin);
        std::vector<std::string> bits = sub.port_bits(connection.pin);
        if (connection.bits.empty()) continue;
        if (bits.size() != connection.bits.size())
          throw Failure(name + ": port " + connection.pin + " has " + std::to_string(bits.size()) + " bits, " +
                        std::to_string(connection.bits.size()) + " connected");
        for (size_t i = 0; i < bits.size(); i++) inner[bits[i]] = lookup(connection.bits[i]);
      }
      for (const auto &port : sub.ports)
        for (const auto &bit : sub.port_bits(port))
          if (!inner.count(bit) && sub.declarations.at(port).direction == "input") inner[bit] = unknown_net;
      instantiate(modules, sub, name + "/", inner, library, false);
      continue;
    }

    const CellModel *cell = library.find(instance.cell);
    if (!cell) {
      if (instance.connections.empty()) {
        ignored_cells++;
        continue;
      }
      throw Failure(name + ": no Liberty model for " + instance.cell);
    }
    std::vector<std::pair<std::string, std::vector<uint32_t>>> pins;
    for (const auto &connection : instance.connections) {
      bool input = cell->input_index(connection.pin) >= 0;
      if (!input && !cell->is_output(connection.pin))
        throw Failure(name + ": " + instance.cell + " has no signal pin " + connection.pin);
      std::vector<uint32_t> bits;
      for (const auto &bit : connection.bits)
        bits.push_back(bit.empty() ? (input ? unknown_net : add_net(name + "/" + connection.pin)) : lookup(bit));
      pins.emplace_back(connection.pin, bits);
    }
    add_leaf(instance, *cell, name, pins, faulted);
  }
}

void Circuit::add_leaf(const Instance &instance, const CellModel &cell, const std::string &name,
                       const std::vector<std::pair<std::string, std::vector<uint32_t>>> &connected, bool faulted) {
  if (cell.kind == CellKind::Latch) throw Failure(name + ": latch cell " + cell.name + " is not supported");
  if (cell.inputs.size() > 30) throw Failure(name + ": " + cell.name + " has more than 30 inputs");

  if (cell.kind == CellKind::BlackBox) {
    black_boxes++;
    for (const auto &[pin, bits] : connected)
      if (cell.is_output(pin))
        for (uint32_t net : bits) drive(net, Driver::Unknown, 0);
    return;
  }

  // one net per pin, open inputs unknown
  std::unordered_map<std::string, uint32_t> net_of;
  for (const auto &[pin, bits] : connected) {
    if (bits.size() != 1) throw Failure(name + ": pin " + pin + " has " + std::to_string(bits.size()) + " bits");
    net_of[pin] = bits[0];
  }
  for (const auto &pin : cell.inputs)
    if (!net_of.count(pin)) net_of[pin] = unknown_net;
  for (const auto &pin : cell.outputs)
    if (!net_of.count(pin)) net_of[pin] = add_net(name + "/" + pin);

  Cell record;
  record.name = name;
  record.type = instance.cell;
  std::unordered_map<std::string, size_t> pin_index;
  for (const auto &pin : cell.inputs) {
    pin_index[pin] = record.pins.size();
    record.pins.push_back(Pin{pin, false, net_of[pin], {}});
  }
  for (const auto &pin : cell.outputs) {
    pin_index[pin] = record.pins.size();
    record.pins.push_back(Pin{pin, true, net_of[pin], {}});
  }

  auto read = [&](uint32_t gate, uint32_t slot, uint32_t net, const std::string &pin) {
    gates[gate].inputs.push_back(net);
    nets[net].gates.push_back(gate);
    if (!pin.empty()) record.pins[pin_index[pin]].sinks.push_back(Sink{Sink::GateInput, gate, slot});
  };

  auto new_gate = [&](GateKind kind, uint32_t program, uint32_t output) {
    gates.emplace_back();
    gates.back().kind = kind;
    gates.back().program = program;
    gates.back().output = output;
    uint32_t gate = static_cast<uint32_t>(gates.size() - 1);
    drive(output, Driver::Gate, gate);
    return gate;
  };

  if (cell.kind == CellKind::Logic) {
    for (const auto &output : cell.outputs) {
      uint32_t gate = new_gate(GateKind::Logic, add_program(cell.functions.at(output), cell.inputs), net_of[output]);
      for (size_t i = 0; i < cell.inputs.size(); i++)
        read(gate, static_cast<uint32_t>(i), net_of[cell.inputs[i]], cell.inputs[i]);
    }
    record.tie = cell.inputs.empty();
  } else if (cell.kind == CellKind::ClockGate) {
    uint32_t latch_net = add_net(name + "/$latch");
    uint32_t latch = new_gate(GateKind::Latch, 0, latch_net);
    read(latch, 0, net_of[cell.gate_clock], cell.gate_clock);
    read(latch, 1, net_of[cell.gate_enable], cell.gate_enable);
    read(latch, 2, cell.gate_test.empty() ? zero_net : net_of[cell.gate_test], cell.gate_test);
    uint32_t gate = new_gate(GateKind::Logic, add_program("A * B", {"A", "B"}), net_of[cell.gate_output]);
    read(gate, 0, net_of[cell.gate_clock], cell.gate_clock);
    read(gate, 1, latch_net, "");
  } else {
    Flop flop;
    flop.name = name;
    flop.model = model(cell);
    uint32_t index = static_cast<uint32_t>(flops.size());
    for (size_t i = 0; i < cell.inputs.size(); i++) {
      uint32_t net = net_of[cell.inputs[i]];
      flop.pins.push_back(net);
      nets[net].flops.push_back(index);
      record.pins[i].sinks.push_back(Sink{Sink::FlopPin, index, static_cast<uint32_t>(i)});
    }
    flop.state = add_net(name + "/$state");
    drive(flop.state, Driver::State, index);
    auto stored = [&](std::string text) {
      if (!cell.state_inverse.empty()) text = substitute(text, cell.state_inverse, "(!" + cell.state + ")");
      return text;
    };

    // asynchronous controls act at once, so the outputs show the controlled state
    flop.effective = flop.state;
    if (!cell.clear.empty() || !cell.preset.empty()) {
      std::string text = cell.state;
      if (!cell.preset.empty()) text = "(" + cell.preset + ") + " + text;
      if (!cell.clear.empty()) text = "!(" + cell.clear + ") * (" + text + ")";
      std::vector<std::string> names{cell.state};
      std::vector<std::string> used;
      for (const auto &pin : cell.inputs)
        if (mentions(text, pin)) used.push_back(pin);
      names.insert(names.end(), used.begin(), used.end());
      std::vector<std::string> all_names{cell.state};
      all_names.insert(all_names.end(), cell.inputs.begin(), cell.inputs.end());
      flop.async_program = static_cast<int32_t>(add_program(text, all_names));
      flop.effective = add_net(name + "/$effective");
      uint32_t gate = new_gate(GateKind::Logic, add_program(text, names), flop.effective);
      read(gate, 0, flop.state, "");
      for (size_t i = 0; i < used.size(); i++) read(gate, static_cast<uint32_t>(i + 1), net_of[used[i]], used[i]);
    }
    nets[flop.effective].flops.push_back(index);

    std::vector<std::string> names = cell.inputs;
    names.push_back(cell.state);
    flop.next_program = add_program(stored(cell.next_state), names);
    flop.clock_program = add_program(cell.clocked_on, cell.inputs);

    for (const auto &output : cell.outputs) {
      std::string text = stored(cell.functions.at(output));
      std::vector<std::string> output_names{cell.state};
      std::vector<std::string> used;
      for (const auto &pin : cell.inputs)
        if (mentions(text, pin)) used.push_back(pin);
      output_names.insert(output_names.end(), used.begin(), used.end());
      uint32_t gate = new_gate(GateKind::Logic, add_program(text, output_names), net_of[output]);
      read(gate, 0, flop.effective, "");
      for (size_t i = 0; i < used.size(); i++) read(gate, static_cast<uint32_t>(i + 1), net_of[used[i]], used[i]);
    }
    flop_names[name] = index;
    flops.push_back(std::move(flop));
  }
  if (faulted) cells.push_back(std::move(record));
}

void Circuit::levelize() {
  std::vector<uint32_t> waiting(gates.size(), 0);
  std::vector<uint32_t> order;
  order.reserve(gates.size());
  for (uint32_t g = 0; g < gates.size(); g++) {
    for (uint32_t net : gates[g].inputs) {
      if (nets[net].driver == Driver::None) throw Failure("net " + nets[net].name + " is read but not driven");
      if (nets[net].driver == Driver::Gate) waiting[g]++;
    }
    if (waiting[g] == 0) order.push_back(g);
  }
  for (size_t i = 0; i < order.size(); i++) {
    const Gate &gate = gates[order[i]];
    uint32_t level = 0;
    for (uint32_t net : gate.inputs)
      if (nets[net].driver == Driver::Gate) level = std::max(level, gates[nets[net].gate].level + 1);
    gates[order[i]].level = level;
    for (uint32_t reader : nets[gate.output].gates)
      if (--waiting[reader] == 0) order.push_back(reader);
  }
  if (order.size() != gates.size()) {
    for (uint32_t g = 0; g < gates.size(); g++)
      if (waiting[g]) throw Failure("combinational loop through net " + nets[gates[g].output].name);
  }
  std::stable_sort(order.begin(), order.end(),
                   [&](uint32_t a, uint32_t b) { return gates[a].level < gates[b].level; });
  std::vector<uint32_t> position(gates.size());
  for (uint32_t i = 0; i < order.size(); i++) position[order[i]] = i;
  std::vector<Gate> sorted;
  sorted.reserve(gates.size());
  for (uint32_t g : order) sorted.push_back(std::move(gates[g]));
  gates = std::move(sorted);
  for (auto &net : nets) {
    if (net.driver == Driver::Gate) net.gate = position[net.gate];
    for (auto &reader : net.gates) reader = position[reader];
  }
  for (auto &cell : cells)
    for (auto &pin : cell.pins)
      for (auto &sink : pin.sinks)
        if (sink.kind == Sink::GateInput) sink.index = position[sink.index];
  levels = gates.empty() ? 0 : gates.back().level + 1;
  for (const auto &net : nets)
    if (net.driver == Driver::None && (!net.flops.empty() || net.output))
      throw Failure("net " + net.name + " is read but not driven");
}

void Circuit::mark_clock_cone(const std::vector<uint32_t> &clock_inputs) {
  for (uint32_t net : clock_inputs) nets[net].clock_cone = true;
  for (auto &gate : gates) {
    if (gate.kind == GateKind::Latch) continue;
    for (uint32_t net : gate.inputs)
      if (nets[net].clock_cone) gate.clock_cone = true;
    if (gate.clock_cone) nets[gate.output].clock_cone = true;
  }
}

std::vector<Chain> read_chains(const std::string &path) {
  std::ifstream stream(path);
  if (!stream) throw Failure(path + ": no chain file");
  static const std::regex header(R"(^chain\s+(\S+)\s+(\S+)\s+(\d+)$)");
  std::vector<Chain> chains;
  std::vector<size_t> declared;
  std::string line;
  int number = 0;
  while (std::getline(stream, line)) {
    number++;
    size_t start = line.find_first_not_of(" \t\r");
    if (start == std::string::npos || line[start] == '#') continue;
    std::string text = line.substr(start, line.find_last_not_of(" \t\r") - start + 1);
    std::smatch match;
    if (std::regex_match(text, match, header)) {
      chains.push_back(Chain{match[1], match[2], {}});
      declared.push_back(std::stoul(match[3]));
    } else if (chains.empty() || text.rfind("chain", 0) == 0 || text.find_first_of(" \t") != std::string::npos) {
      throw Failure(path + ":" + std::to_string(number) + ": cannot read: " + text);
    } else {
      chains.back().flops.push_back(unescape(text));
    }
  }
  if (chains.empty()) throw Failure(path + ": no chains");
  for (size_t i = 0; i < chains.size(); i++)
    if (chains[i].flops.size() != declared[i])
      throw Failure(path + ": chain " + chains[i].scan_in + " declares " + std::to_string(declared[i]) +
                    " flops and lists " + std::to_string(chains[i].flops.size()));
  return chains;
}

TestSetup read_sdc(const std::string &path) {
  std::string text = read_text(path);
  std::string joined;
  for (size_t i = 0; i < text.size(); i++) {
    if (text[i] == '\\' && i + 1 < text.size() && text[i + 1] == '\n') {
      joined += ' ';
      i++;
    } else {
      joined += text[i];
    }
  }
  static const std::regex ports(R"(\[get_ports\s+(\{([^}]*)\}|(\S+?))\])");
  static const std::regex value(R"(^set_case_analysis\s+(0|1)\s)");
  TestSetup setup;
  std::istringstream lines(joined);
  std::string line;
  int number = 0;
  while (std::getline(lines, line)) {
    number++;
    size_t start = line.find_first_not_of(" \t");
    if (start == std::string::npos) continue;
    line = line.substr(start);
    bool clock = line.rfind("create_clock", 0) == 0;
    bool held = line.rfind("set_case_analysis", 0) == 0;
    if (!clock && !held) continue;
    std::smatch match;
    if (!std::regex_search(line, match, ports))
      throw Failure(path + ":" + std::to_string(number) + ": no get_ports in: " + line);
    std::string list = match[2].matched ? match[2].str() : match[3].str();
    std::istringstream names(list);
    std::vector<std::string> port_names;
    std::string name;
    while (names >> name) port_names.push_back(name);
    if (port_names.empty()) throw Failure(path + ":" + std::to_string(number) + ": empty port list");
    if (clock) {
      setup.clocks.insert(setup.clocks.end(), port_names.begin(), port_names.end());
    } else {
      std::smatch case_value;
      if (!std::regex_search(line, case_value, value))
        throw Failure(path + ":" + std::to_string(number) + ": case analysis value not 0 or 1: " + line);
      for (const auto &port : port_names) setup.held.emplace_back(port, case_value[1] == "1");
    }
  }
  if (setup.clocks.empty()) throw Failure(path + ": no create_clock on a port");
  return setup;
}
