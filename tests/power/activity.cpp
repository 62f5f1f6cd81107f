#include "verilated.h"
#include "verilated_syms.h"
#include "svdpi.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fnmatch.h>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

namespace {

struct Register {
  std::string name;
  int bits = 0;
  unsigned char* data = nullptr;
  size_t bytes = 0;
  std::vector<unsigned char> last;
  long changes = 0;
  int group = -1;
};

struct Group {
  std::string name;
  std::string source;
  std::vector<std::string> patterns;
  int bits = 0;
  int enable_bit = -1;
  unsigned char* enable_data = nullptr;
  bool enable_last = true;
  bool changed = false;
  long changes = 0;
  long open = 0;
  long violations = 0;
  long first_violation = -1;
  std::string first_register;
};

std::vector<Register> registers;
std::vector<Group> groups;
std::map<std::string, const VerilatedScope*> scopes;
std::string prefix;
long samples = 0;
long first_cycle = -1;
long last_cycle = -1;
FILE* hash_file = nullptr;
bool ready = false;
bool finished = false;

const char* setting(const char* name) {
  const char* value = std::getenv(name);
  if (value == nullptr || *value == '\0') {
    std::fprintf(stderr, "FAIL activity: %s is not set\n", name);
    std::exit(1);
  }
  return value;
}

unsigned char* variable(const std::string& scope, const std::string& name, size_t& bytes) {
  auto found = scopes.find(scope);
  if (found == scopes.end() || found->second->varsp() == nullptr) return nullptr;
  for (auto& entry : *found->second->varsp()) {
    if (name == entry.first) {
      bytes = entry.second.totalSize();
      return static_cast<unsigned char*>(entry.second.datap());
    }
  }
  return nullptr;
}

std::string scope_of(const std::string& path) {
  return path == "." ? prefix : prefix + "." + path;
}

void setup() {
  for (auto& entry : *Verilated::threadContextp()->scopeNameMap()) scopes[entry.first] = entry.second;
  for (auto& entry : scopes) {
    const std::string& name = entry.first;
    if (name.size() > 4 && name.compare(name.size() - 4, 4, ".dut") == 0) prefix = name;
  }
  if (prefix.empty()) {
    std::fprintf(stderr, "FAIL activity: no scope named dut\n");
    std::exit(1);
  }

  std::ifstream group_list(setting("ACTIVITY_GROUPS"));
  std::string line;
  while (std::getline(group_list, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    Group group;
    std::string pattern;
    words >> group.name >> group.source;
    while (words >> pattern) group.patterns.push_back(pattern);
    if (group.patterns.empty()) {
      std::fprintf(stderr, "FAIL activity: unparsed group line: %s\n", line.c_str());
      std::exit(1);
    }
    groups.push_back(group);
  }

  std::ifstream register_list(setting("ACTIVITY_REGISTERS"));
  int missing = 0;
  while (std::getline(register_list, line)) {
    std::istringstream words(line);
    std::string scope;
    Register reg;
    if (!(words >> scope >> reg.name >> reg.bits)) {
      std::fprintf(stderr, "FAIL activity: unparsed register line: %s\n", line.c_str());
      std::exit(1);
    }
    reg.data = variable(scope_of(scope), reg.name, reg.bytes);
    if (reg.data == nullptr) {
      std::fprintf(stderr, "activity: register %s %s not found\n", scope.c_str(), reg.name.c_str());
      missing++;
      continue;
    }
    reg.name = scope == "." ? reg.name : scope + "." + reg.name;
    reg.last.assign(reg.data, reg.data + reg.bytes);
    for (size_t g = 0; g < groups.size() && reg.group < 0; g++) {
      for (auto& pattern : groups[g].patterns) {
        if (fnmatch(pattern.c_str(), reg.name.c_str(), 0) == 0) {
          reg.group = static_cast<int>(g);
          break;
        }
      }
    }
    if (reg.group < 0) {
      std::string unit = reg.name.substr(0, reg.name.find('.'));
      if (reg.name.find('.') == std::string::npos) unit = "top";
      int found = -1;
      for (size_t g = 0; g < groups.size(); g++) {
        if (groups[g].name == "rest:" + unit) found = static_cast<int>(g);
      }
      if (found < 0) {
        Group group;
        group.name = "rest:" + unit;
        group.source = "-";
        groups.push_back(group);
        found = static_cast<int>(groups.size() - 1);
      }
      reg.group = found;
    }
    groups[reg.group].bits += reg.bits;
    registers.push_back(reg);
  }
  if (missing != 0) {
    std::fprintf(stderr, "FAIL activity: %d registers not found\n", missing);
    std::exit(1);
  }

  for (auto& group : groups) {
    if (group.source.rfind("bit:", 0) == 0) {
      group.enable_bit = std::atoi(group.source.c_str() + 4);
    } else if (group.source.rfind("gate:", 0) == 0) {
      size_t bytes = 0;
      group.enable_data = variable(scope_of(group.source.substr(5)), "gate_enable", bytes);
      if (group.enable_data == nullptr) {
        std::fprintf(stderr, "FAIL activity: no gate_enable in %s\n", group.source.c_str());
        std::exit(1);
      }
    } else if (group.source != "-") {
      std::fprintf(stderr, "FAIL activity: unknown enable %s\n", group.source.c_str());
      std::exit(1);
    }
  }

  const char* hash_name = std::getenv("ACTIVITY_HASH");
  if (hash_name != nullptr && *hash_name != '\0') {
    hash_file = std::fopen(hash_name, "wb");
    if (hash_file == nullptr) {
      std::fprintf(stderr, "FAIL activity: cannot write %s\n", hash_name);
      std::exit(1);
    }
  }
  ready = true;
}

}  // namespace

// Called at every falling clk edge, with the registers and enables as the
// last rising edge left them, so a register that differs from the last call
// was loaded with a new value under the enable of the last call.
extern "C" void activity_sample(long long cycle, const svBitVecVal* enables) {
  if (finished) return;
  if (!ready) setup();
  if (first_cycle < 0) first_cycle = cycle;
  last_cycle = cycle;
  for (auto& group : groups) group.changed = false;

  uint64_t hash = 1469598103934665603ull;
  for (auto& reg : registers) {
    if (std::memcmp(reg.data, reg.last.data(), reg.bytes) != 0) {
      Group& group = groups[reg.group];
      reg.changes++;
      if (!group.changed && !group.enable_last && group.violations == 0) {
        group.first_violation = cycle;
        group.first_register = reg.name;
      }
      group.changed = true;
      std::memcpy(reg.last.data(), reg.data, reg.bytes);
    }
    if (hash_file != nullptr) {
      for (size_t b = 0; b < reg.bytes; b++) hash = (hash ^ reg.data[b]) * 1099511628211ull;
    }
  }
  if (hash_file != nullptr) std::fwrite(&hash, sizeof hash, 1, hash_file);

  // every register's bytes at one cycle, to find where two runs part
  const char* dump_cycle = std::getenv("ACTIVITY_DUMP_CYCLE");
  if (dump_cycle != nullptr && *dump_cycle != '\0' && std::atol(dump_cycle) == cycle) {
    FILE* dump = std::fopen(setting("ACTIVITY_DUMP"), "w");
    if (dump == nullptr) {
      std::fprintf(stderr, "FAIL activity: cannot write %s\n", setting("ACTIVITY_DUMP"));
      std::exit(1);
    }
    for (auto& reg : registers) {
      std::fprintf(dump, "%s ", reg.name.c_str());
      for (size_t b = reg.bytes; b > 0; b--) std::fprintf(dump, "%02x", reg.data[b - 1]);
      std::fprintf(dump, "\n");
    }
    std::fclose(dump);
  }

  for (auto& group : groups) {
    if (samples > 0 && group.changed) {
      group.changes++;
      if (!group.enable_last) group.violations++;
    }
    bool enable = true;
    if (group.enable_bit >= 0) enable = (enables[group.enable_bit / 32] >> (group.enable_bit % 32)) & 1;
    if (group.enable_data != nullptr) enable = *group.enable_data & 1;
    group.enable_last = enable;
    if (enable) group.open++;
  }
  samples++;
}

extern "C" void activity_finish() {
  if (!ready) {
    std::fprintf(stderr, "FAIL activity: no cycle sampled\n");
    std::exit(1);
  }
  finished = true;
  if (hash_file != nullptr) std::fclose(hash_file);
  hash_file = nullptr;
  FILE* out = std::fopen(setting("ACTIVITY_OUT"), "w");
  if (out == nullptr) {
    std::fprintf(stderr, "FAIL activity: cannot write %s\n", setting("ACTIVITY_OUT"));
    std::exit(1);
  }
  long cycles = samples - 1;
  long violations = 0;
  std::fprintf(out, "# cycles %ld (%ld to %ld)\n", cycles, first_cycle, last_cycle);
  std::fprintf(out, "# group bits change_fraction enable_duty violations first_violation register\n");
  for (auto& group : groups) {
    std::fprintf(out, "%s %d %.5f %.5f %ld %ld %s\n", group.name.c_str(), group.bits,
                 static_cast<double>(group.changes) / cycles, static_cast<double>(group.open) / samples,
                 group.violations, group.first_violation, group.first_register.empty() ? "-" : group.first_register.c_str());
    violations += group.violations;
  }
  std::fclose(out);

  const char* register_out = std::getenv("ACTIVITY_REGISTER_OUT");
  if (register_out != nullptr && *register_out != '\0') {
    FILE* file = std::fopen(register_out, "w");
    if (file == nullptr) {
      std::fprintf(stderr, "FAIL activity: cannot write %s\n", register_out);
      std::exit(1);
    }
    for (auto& reg : registers) {
      std::fprintf(file, "%s %s %d %.5f\n", groups[reg.group].name.c_str(), reg.name.c_str(), reg.bits,
                   static_cast<double>(reg.changes) / cycles);
    }
    std::fclose(file);
  }
  std::printf("ACTIVITY %ld cycles, %zu registers in %zu groups, %ld violations\n", cycles, registers.size(),
              groups.size(), violations);
}
