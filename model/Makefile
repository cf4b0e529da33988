# Reference model, generator and their tests

BUILD ?= $(abspath $(CURDIR)/../build/model)
CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
CPPFLAGS += -Iinclude
AR ?= ar

LIBRARY_SOURCES := $(wildcard src/*.cpp)
TEST_SOURCES := $(wildcard tests/*.cpp)
HEADERS := $(wildcard include/sheave/*.hpp)

LIBRARY := $(BUILD)/libsheave_model.a
LIBRARY_OBJECTS := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(LIBRARY_SOURCES))
TEST_OBJECTS := $(patsubst tests/%.cpp,$(BUILD)/obj/tests/%.o,$(TEST_SOURCES))
TOOLS := $(BUILD)/sheave_gen $(BUILD)/sheave_predict
TESTS := $(BUILD)/model_tests

.PHONY: all test plant clean

all: $(LIBRARY) $(TOOLS) $(TESTS)

test: all
	$(TESTS)
	./tests/scenario_check.sh $(BUILD)

# Plant one bug at a time in a copy of the model and require a failing test
plant:
	./tests/plant.py $(BUILD)/plant

$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/tests/%.o: tests/%.cpp $(HEADERS) $(wildcard tests/*.hpp)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/tools/%.o: tools/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(LIBRARY_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	$(AR) rcs $@ $^

$(BUILD)/sheave_%: $(BUILD)/obj/tools/sheave_%.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(TESTS): $(TEST_OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

clean:
	rm -rf $(BUILD)
