# The library is built with -O2 and no -march=native, which gcc 12.2
# miscompiles.
ENGINE_BUILD ?= ../../../build/atpg/engine
CXX ?= g++
CXXFLAGS := -O2 -std=c++17 -fPIC -Wall -Wextra -pthread
SOURCES := model.cpp sim.cpp cnf.cpp api.cpp

$(ENGINE_BUILD)/libatpg.so: $(SOURCES) model.h
	@mkdir -p $(@D)
	$(CXX) $(CXXFLAGS) -shared -o $@ $(SOURCES)
