// Cell functions from Liberty
#include <zlib.h>

#include <cctype>
#include <map>
#include <memory>

#include "circuit.h"

namespace {

std::string read_file(const std::string &path) {
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file) throw Failure(path + ": cannot open");
  std::string text;
  char buffer[1 << 16];
  int count;
  while ((count = gzread(file, buffer, sizeof buffer)) > 0) text.append(buffer, count);
  bool error = count < 0;
  gzclose(file);
  if (error || text.empty()) throw Failure(path + ": cannot read");
  return text;
}

struct Group {
  std::string type;
  std::vector<std::string> arguments;
  std::map<std::string, std::string> attributes;
  std::vector<std::unique_ptr<Group>> groups;
};

// Groups below a cell that carry its logic; timing and power are skipped.
bool kept(const std::string &type) {
  return type == "library" || type == "cell" || type == "pin" || type == "bus" || type == "ff" ||
         type == "latch" || type == "statetable" || type == "memory";
}

class Parser {
 public:
  Parser(const std::string &text, const std::string &path) : text_(text), path_(path) {}

  std::unique_ptr<Group> library() {
    auto root = std::make_unique<Group>();
    root->type = "file";
    while (peek() != End) statement(root.get());
    return root;
  }

 private:
  enum Kind { End, Word, String, Symbol };
  const std::string &text_;
  std::string path_;
  size_t position_ = 0;
  int line_ = 1;

  void skip() {
    while (position_ < text_.size()) {
      char c = text_[position_];
      if (c == '\n') {
        line_++;
        position_++;
      } else if (std::isspace(static_cast<unsigned char>(c)) || c == '\\') {
        position_++;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        size_t end = text_.find("*/", position_ + 2);
        if (end == std::string::npos) fail("comment not closed");
        for (size_t i = position_; i < end; i++) line_ += text_[i] == '\n';
        position_ = end + 2;
      } else {
        return;
      }
    }
  }

  Kind peek() {
    skip();
    if (position_ >= text_.size()) return End;
    char c = text_[position_];
    if (c == '"') return String;
    if (std::string("(){}:;,").find(c) != std::string::npos) return Symbol;
    return Word;
  }

  std::string token() {
    Kind kind = peek();
    if (kind == End) fail("unexpected end of file");
    if (kind == Symbol) return std::string(1, text_[position_++]);
    if (kind == String) {
      size_t end = position_ + 1;
      std::string value;
      while (end < text_.size() && text_[end] != '"') {
        if (text_[end] == '\\' && end + 1 < text_.size() && text_[end + 1] == '\n') {
          end += 2;
          line_++;
          continue;
        }
        if (text_[end] == '\n') line_++;
        value += text_[end++];
      }
      if (end >= text_.size()) fail("string not closed");
      position_ = end + 1;
      return value;
    }
    size_t start = position_;
    while (position_ < text_.size()) {
      char c = text_[position_];
      if (std::isspace(static_cast<unsigned char>(c)) || std::string("(){}:;,\"").find(c) != std::string::npos) break;
      position_++;
    }
    return text_.substr(start, position_ - start);
  }

  void expect(const std::string &symbol) {
    std::string found = token();
    if (found != symbol) fail("expected '" + symbol + "', found '" + found + "'");
  }

  [[noreturn]] void fail(const std::string &message) {
    throw Failure(path_ + ":" + std::to_string(line_) + ": " + message);
  }

  static void store(Group *parent, const std::string &name, const std::string &value) {
    if (parent) parent->attributes[name] = value;
  }

  void statement(Group *parent) {
    std::string name = token();
    std::string next = token();
    if (next == ":") {
      // the semicolon is optional at the end of a line
      std::string value;
      int line = line_;
      while (true) {
        Kind kind = peek();
        if (kind == End) fail("attribute " + name + " not closed");
        if (kind == Symbol && (text_[position_] == ';' || text_[position_] == '}')) break;
        if (line_ != line && !value.empty()) return store(parent, name, value);
        if (!value.empty()) value += ' ';
        value += token();
        line = line_;
      }
      if (text_[position_] == ';') position_++;
      return store(parent, name, value);
    }
    if (next != "(") fail("cannot read statement " + name);
    std::vector<std::string> arguments;
    while (peek() != Symbol || text_[position_] != ')') {
      std::string argument = token();
      if (argument != ",") arguments.push_back(argument);
    }
    expect(")");
    if (peek() == Symbol && text_[position_] == '{') {
      position_++;
      std::unique_ptr<Group> group;
      Group *target = nullptr;
      if (parent && kept(name)) {
        group = std::make_unique<Group>();
        group->type = name;
        group->arguments = arguments;
        target = group.get();
      }
      while (peek() != Symbol || text_[position_] != '}') statement(target);
      expect("}");
      if (group) parent->groups.push_back(std::move(group));
    } else if (peek() == Symbol && text_[position_] == ';') {
      position_++;
    }
  }
};

bool true_attribute(const Group &group, const std::string &name) {
  auto found = group.attributes.find(name);
  return found != group.attributes.end() && found->second == "true";
}

std::string attribute(const Group &group, const std::string &name) {
  auto found = group.attributes.find(name);
  return found == group.attributes.end() ? "" : found->second;
}

CellModel read_cell(const Group &cell, bool black_box) {
  CellModel model;
  model.name = cell.arguments.at(0);
  bool has_ff = false;
  bool has_state = false;
  bool has_memory = false;
  for (const auto &group : cell.groups) {
    if (group->type == "pin" || group->type == "bus") {
      std::string direction = attribute(*group, "direction");
      const std::string &pin = group->arguments.at(0);
      if (direction == "input") {
        model.inputs.push_back(pin);
      } else if (direction == "output" || direction == "inout") {
        model.outputs.push_back(pin);
        std::string function = attribute(*group, "function");
        if (function.empty()) function = attribute(*group, "state_function");
        if (!function.empty()) model.functions[pin] = function;
      }
      if (true_attribute(*group, "clock_gate_clock_pin")) model.gate_clock = pin;
      if (true_attribute(*group, "clock_gate_enable_pin")) model.gate_enable = pin;
      if (true_attribute(*group, "clock_gate_test_pin")) model.gate_test = pin;
      if (true_attribute(*group, "clock_gate_out_pin")) model.gate_output = pin;
    } else if (group->type == "ff") {
      has_ff = true;
      model.state = group->arguments.at(0);
      model.state_inverse = group->arguments.size() > 1 ? group->arguments[1] : "";
      model.next_state = attribute(*group, "next_state");
      model.clocked_on = attribute(*group, "clocked_on");
      model.clear = attribute(*group, "clear");
      model.preset = attribute(*group, "preset");
    } else if (group->type == "latch" || group->type == "statetable") {
      has_state = true;
    } else if (group->type == "memory") {
      has_memory = true;
    }
  }
  std::string gating = attribute(cell, "clock_gating_integrated_cell");
  bool functions_complete = model.functions.size() == model.outputs.size();
  if (black_box || has_memory) {
    model.kind = CellKind::BlackBox;
  } else if (has_ff) {
    model.kind = CellKind::Flop;
  } else if (gating == "latch_posedge_precontrol" && !model.gate_clock.empty() && !model.gate_enable.empty() &&
             !model.gate_output.empty()) {
    model.kind = CellKind::ClockGate;
  } else if (has_state) {
    model.kind = CellKind::Latch;
  } else if (!functions_complete) {
    model.kind = CellKind::BlackBox;
  } else {
    model.kind = CellKind::Logic;
  }
  return model;
}

// Liberty operators, from the loosest: '+' or '|', '*' or '&' or a space, '^', then '!' and '''.
class Expression {
 public:
  Expression(const std::string &text, const std::vector<std::string> &names, Program &program)
      : text_(text), names_(names), program_(program) {}

  uint16_t parse() {
    uint16_t result = parse_or();
    skip();
    if (position_ != text_.size()) fail("unexpected text");
    return result;
  }

 private:
  const std::string &text_;
  const std::vector<std::string> &names_;
  Program &program_;
  size_t position_ = 0;
  std::map<std::tuple<int, int, int>, uint16_t> memo_;

  [[noreturn]] void fail(const std::string &message) {
    throw Failure("function \"" + text_ + "\": " + message);
  }

  void skip() {
    while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) position_++;
  }

  uint16_t emit(Op op, uint16_t a = 0, uint16_t b = 0) {
    if ((op == Op::And || op == Op::Or || op == Op::Xor) && a > b) std::swap(a, b);
    auto key = std::make_tuple(static_cast<int>(op), static_cast<int>(a), static_cast<int>(b));
    auto found = memo_.find(key);
    if (found != memo_.end()) return found->second;
    program_.steps.push_back(Step{op, a, b});
    if (program_.steps.size() > 1024) fail("too long");
    uint16_t index = static_cast<uint16_t>(program_.steps.size() - 1);
    memo_[key] = index;
    return index;
  }

  bool starts_operand() {
    skip();
    if (position_ >= text_.size()) return false;
    char c = text_[position_];
    return c == '(' || c == '!' || std::isalnum(static_cast<unsigned char>(c)) || c == '_';
  }

  uint16_t parse_or() {
    uint16_t left = parse_and();
    while (true) {
      skip();
      if (position_ < text_.size() && (text_[position_] == '+' || text_[position_] == '|')) {
        position_++;
        left = emit(Op::Or, left, parse_and());
      } else {
        return left;
      }
    }
  }

  uint16_t parse_and() {
    uint16_t left = parse_xor();
    while (true) {
      skip();
      if (position_ < text_.size() && (text_[position_] == '*' || text_[position_] == '&')) {
        position_++;
        left = emit(Op::And, left, parse_xor());
      } else if (starts_operand()) {
        left = emit(Op::And, left, parse_xor());
      } else {
        return left;
      }
    }
  }

  uint16_t parse_xor() {
    uint16_t left = parse_unary();
    while (true) {
      skip();
      if (position_ < text_.size() && text_[position_] == '^') {
        position_++;
        left = emit(Op::Xor, left, parse_unary());
      } else {
        return left;
      }
    }
  }

  uint16_t parse_unary() {
    skip();
    if (position_ >= text_.size()) fail("operand missing");
    uint16_t result;
    if (text_[position_] == '!') {
      position_++;
      result = emit(Op::Not, parse_unary());
    } else if (text_[position_] == '(') {
      position_++;
      result = parse_or();
      skip();
      if (position_ >= text_.size() || text_[position_] != ')') fail("')' missing");
      position_++;
    } else {
      size_t start = position_;
      while (position_ < text_.size() &&
             (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_'))
        position_++;
      std::string name = text_.substr(start, position_ - start);
      if (name.empty()) fail("unexpected character");
      if (name == "0") {
        result = emit(Op::Zero);
      } else if (name == "1") {
        result = emit(Op::One);
      } else {
        int index = -1;
        for (size_t i = 0; i < names_.size(); i++)
          if (names_[i] == name) index = static_cast<int>(i);
        if (index < 0) fail("unknown name " + name);
        result = emit(Op::Load, static_cast<uint16_t>(index));
      }
    }
    skip();
    while (position_ < text_.size() && text_[position_] == '\'') {
      position_++;
      result = emit(Op::Not, result);
      skip();
    }
    return result;
  }
};

}  // namespace

Program compile_function(const std::string &text, const std::vector<std::string> &names) {
  Program program;
  uint16_t result = Expression(text, names, program).parse();
  if (result + 1u != program.steps.size()) {
    // the result must be the last step, which a repeated subexpression can break
    program.steps.push_back(Step{Op::Or, result, result});
  }
  return program;
}

Value Program::run(const Value *inputs) const {
  Value registers[1025];
  size_t count = steps.size();
  for (size_t i = 0; i < count; i++) {
    const Step &step = steps[i];
    Value &out = registers[i];
    switch (step.op) {
      case Op::Load:
        out = inputs[step.a];
        break;
      case Op::Zero:
        out = constant(false);
        break;
      case Op::One:
        out = constant(true);
        break;
      case Op::Not:
        out = Value{registers[step.a].zero, registers[step.a].one};
        break;
      case Op::And:
        out = Value{registers[step.a].one & registers[step.b].one, registers[step.a].zero | registers[step.b].zero};
        break;
      case Op::Or:
        out = Value{registers[step.a].one | registers[step.b].one, registers[step.a].zero & registers[step.b].zero};
        break;
      case Op::Xor: {
        const Value &a = registers[step.a];
        const Value &b = registers[step.b];
        out = Value{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
        break;
      }
    }
  }
  return registers[count - 1];
}

int CellModel::input_index(const std::string &pin) const {
  for (size_t i = 0; i < inputs.size(); i++)
    if (inputs[i] == pin) return static_cast<int>(i);
  return -1;
}

bool CellModel::is_output(const std::string &pin) const {
  for (const auto &output : outputs)
    if (output == pin) return true;
  return false;
}

void Library::read(const std::string &path, bool black_boxes) {
  std::string text = read_file(path);
  auto root = Parser(text, path).library();
  size_t count = 0;
  for (const auto &library : root->groups) {
    if (library->type != "library") continue;
    for (const auto &group : library->groups) {
      if (group->type != "cell") continue;
      CellModel model = read_cell(*group, black_boxes);
      count++;
      cells.emplace(model.name, std::move(model));
    }
  }
  if (count == 0) throw Failure(path + ": no cells");
}

const CellModel *Library::find(const std::string &name) const {
  auto found = cells.find(name);
  return found == cells.end() ? nullptr : &found->second;
}
