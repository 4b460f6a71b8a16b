// Cells of the flat netlist by module, and the enable logic of the inferred clock gates
#pragma once

#include "simulate.h"

enum class Basis : uint8_t { Name, NetName, FanOut, FanIn, Level, Layout, Spare, Unparsed };

const char *basis_name(Basis basis);

struct Attribution {
  std::vector<std::string> groups;
  std::vector<uint32_t> group;  // of each cell with faults
  std::vector<Basis> basis;
  std::vector<std::string> unparsed;       // cell names that give no module
  std::vector<std::string> unknown_gates;  // clock gates neither inferred nor of the RTL
  size_t inferred_gates = 0;
  size_t design_gates = 0;
  std::vector<uint8_t> enable;  // 0 outside, 1 in the fan-in of an enable, 2 feeding enables only
  std::vector<std::vector<uint8_t>> enable_pins;  // ENA pins of the inferred gates, by cell and pin
  std::vector<uint8_t> spare;  // an unused spare cell or a tie cell of the spares, graded apart
  std::vector<std::string> used_spares;  // spare cells that a fix has joined to the logic

  // 0 outside, 1 an ENA pin, 2 a cell shared with other logic, 3 a cell that feeds enables only
  int enable_part(const Fault &fault) const;
};

Attribution attribute(const Circuit &circuit, const Module &top, const std::unordered_map<std::string, Module> &modules,
                      const Library &library, const std::string &level);
