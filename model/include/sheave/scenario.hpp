// Scenario and prediction files
#pragma once

#include <iosfwd>

#include "sheave/generator.hpp"
#include "sheave/model.hpp"

namespace sheave {

void write_scenario(std::ostream& out, const Scenario& scenario);
Scenario read_scenario(std::istream& in);

void write_prediction(std::ostream& out, const Prediction& prediction);

}  // namespace sheave
