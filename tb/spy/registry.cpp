// Library upset hooks for the spy bench: instance list, bit flips and port A writes
#include <svdpi.h>

#include <deque>
#include <map>
#include <string>
#include <vector>

extern "C" {
void upset_flip(int word, int position);
svBit upset_peek(int word, int position);
}

namespace {

struct Instance {
  std::string path;
  int kind;
  int words;
  int width;
  svScope scope;
};

struct Write {
  int index;
  int word;
  int source;
  long long cycle;
};

std::vector<Instance> instances;
std::map<svScope, int> by_scope;
std::deque<Write> writes;
long long current_cycle = 0;

}  // namespace

// called by the library cells

extern "C" void upset_register(const char* path, int kind, int words, int width) {
  by_scope[svGetScope()] = int(instances.size());
  instances.push_back(Instance{path, kind, words, width, svGetScope()});
}

// Called at the clock edge that ends the write cycle, so the cycle is the one
// the bench announced at the falling edge before it.
extern "C" void upset_written(int word, int source, const svBitVecVal* data) {
  (void)data;
  auto found = by_scope.find(svGetScope());
  if (found == by_scope.end()) return;
  writes.push_back(Write{found->second, word, source, current_cycle});
}

// called by the bench

extern "C" void registry_cycle(long long value) { current_cycle = value; }

extern "C" int registry_instances() { return int(instances.size()); }

extern "C" const char* registry_path(int index) { return instances[index].path.c_str(); }

extern "C" int registry_kind(int index) { return instances[index].kind; }

extern "C" int registry_words(int index) { return instances[index].words; }

extern "C" int registry_width(int index) { return instances[index].width; }

extern "C" void registry_flip(int index, int word, int position) {
  svSetScope(instances[index].scope);
  upset_flip(word, position);
}

extern "C" int registry_peek(int index, int word, int position) {
  svSetScope(instances[index].scope);
  return upset_peek(word, position) ? 1 : 0;
}

// oldest logged write, 0 when none is left
extern "C" int registry_next_write(int* index, int* word, int* source, long long* cycle) {
  if (writes.empty()) return 0;
  const Write& next = writes.front();
  *index = next.index;
  *word = next.word;
  *source = next.source;
  *cycle = next.cycle;
  writes.pop_front();
  return 1;
}
