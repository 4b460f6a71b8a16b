// Structural reasons why a fault cannot be detected
#pragma once

#include "simulate.h"

// Constants and observability under one set of held inputs
struct Scenario {
  std::vector<Value> constants;
  std::vector<uint8_t> observable;
  std::vector<uint8_t> flop_observed;
};

// ties: tie cells and constant connections count as constants
Scenario analyse(const Circuit &circuit, const std::vector<std::pair<uint32_t, bool>> &held, bool ties,
                 bool sequential);

// An input pin that shares its net with another pin of its cell, where the stuck
// value leaves every output of the cell unchanged
bool redundant_in_cell(const Circuit &circuit, const Fault &fault);

// Whether the fault can be excited and seen under the scenario
bool testable(const Circuit &circuit, const Scenario &scenario, const Fault &fault);
