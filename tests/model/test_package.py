"""The constants package read back through Icarus, Verilator and yosys read_slang."""
import copy
import re
import shutil
import subprocess

import pytest

from conftest import BUILD, ROOT

# table, index ranges from the constants, signed
TABLES = ("BIN_OFFSET", "BIN_SHIFT", "BIN_COUNT", "HYP_POS", "ASSOC_WINDOW", "SEED_WINDOW_MIN",
          "SEED_WINDOW_MAX", "KHYP", "TDIP", "DEFAULT_CUTS")
SCALARS = ("N_DIP", "N_HYP", "MIN_HITS", "ARC_SHIFT", "Z_SHIFT")


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not on PATH")
    return path


def sizes_of(values):
    sizes = []
    while isinstance(values, list):
        sizes.append(len(values))
        values = values[0]
    return sizes


def dump_module(constants):
    """A module that prints every table element through the lookups and the arrays."""
    lines = ["module package_dump;", "  import trigger_constants_pkg::*;", "  initial begin"]
    for name in SCALARS:
        lines.append(f'    $display("{name} %0d", {name});')
    for form in ("lookup", "array"):
        if form == "array":
            lines.append("`ifndef __ICARUS__")
        for name in TABLES:
            sizes = sizes_of(constants[name])
            indices = [f"i{level}" for level in range(len(sizes))]
            if form == "lookup":
                access = f"{name.lower()}({', '.join(indices)})"
            else:
                access = name + "".join(f"[{index}]" for index in indices)
            loops = " ".join(f"for (int {index} = 0; {index} < {size}; {index}++)"
                             for index, size in zip(indices, sizes))
            pattern = " ".join(["%0d"] * len(indices))
            lines.append(f'    {loops} $display("{form} {name} {pattern} %0d", {", ".join(indices)}, {access});')
        if form == "array":
            lines.append("`endif")
    lines += ["    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def parse_dump(text):
    """Values by (form, name, indices); a line of another shape is an error."""
    values = {}
    for line in text.splitlines():
        fields = line.split()
        if not fields or line.startswith("- ") or line.startswith("VCD") or "$finish" in line:
            continue
        if len(fields) == 2 and fields[0] in SCALARS:
            values[("scalar", fields[0], ())] = int(fields[1])
        elif fields[0] in ("lookup", "array") and fields[1] in TABLES and len(fields) >= 4:
            values[(fields[0], fields[1], tuple(int(f) for f in fields[2:-1]))] = int(fields[-1])
        else:
            raise ValueError(f"unparsed dump line {line!r}")
    return values


def expected_values(constants, forms):
    expected = {("scalar", name, ()): constants[name] for name in SCALARS}

    def walk(form, name, values, indices):
        if isinstance(values, list):
            for index, value in enumerate(values):
                walk(form, name, value, indices + (index,))
        else:
            expected[(form, name, indices)] = values

    for form in forms:
        for name in TABLES:
            walk(form, name, constants[name], ())
    return expected


def differences(got, expected):
    problems = [f"{key}: {got.get(key)} expected {value}" for key, value in expected.items()
                if got.get(key) != value]
    problems += [f"{key}: not expected" for key in got if key not in expected]
    return problems


def write_package(folder, constants):
    from model.generate import package_text
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "trigger_constants_pkg.sv").write_text(package_text(constants))
    (folder / "package_dump.sv").write_text(dump_module(constants))
    return folder / "trigger_constants_pkg.sv", folder / "package_dump.sv"


def run(command, folder):
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        pytest.fail(f"{' '.join(command[:2])} failed ({result.returncode}):\n{result.stdout[-2000:]}"
                    f"{result.stderr[-2000:]}")
    return result.stdout


def icarus_dump(folder, package, dump):
    need_tool("iverilog")
    run(["iverilog", "-g2012", "-o", "dump.vvp", "-s", "package_dump", str(package), str(dump)], folder)
    return parse_dump(run(["vvp", "-n", "dump.vvp"], folder))


def verilator_dump(folder, package, dump):
    need_tool("verilator")
    run(["verilator", "--binary", "-Wall", "-Wno-DECLFILENAME", "-Wno-UNUSEDPARAM", "--top-module",
         "package_dump", "-Mdir", "obj", str(package), str(dump)], folder)
    return parse_dump(run(["./obj/Vpackage_dump"], folder))


@pytest.fixture(scope="module")
def package_files(constants):
    return write_package(BUILD / "package_check" / "good", constants)


def test_icarus_reads_every_value(constants, package_files):
    got = icarus_dump(package_files[0].parent, *package_files)
    problems = differences(got, expected_values(constants, ("lookup",)))
    assert not problems, "\n".join(problems[:20])


def test_verilator_reads_every_value_both_ways(constants, package_files):
    got = verilator_dump(package_files[0].parent, *package_files)
    problems = differences(got, expected_values(constants, ("lookup", "array")))
    assert not problems, "\n".join(problems[:20])


def slang_module(constants):
    """Elaboration-time checks that every lookup equals its array element."""
    lines = ["module package_compare;", "  import trigger_constants_pkg::*;"]
    for name in TABLES:
        sizes = sizes_of(constants[name])
        indices = [f"i{level}" for level in range(len(sizes))]
        loops = " ".join(f"for (genvar {index} = 0; {index} < {size}; {index}++)"
                         for index, size in zip(indices, sizes))
        lookup = f"{name.lower()}({', '.join(indices)})"
        array = name + "".join(f"[{index}]" for index in indices)
        lines.append(f'  {loops} if ({lookup} != {array}) $error("{name} lookup differs");')
    lines += ["endmodule", ""]
    return "\n".join(lines)


def test_read_slang_sees_the_same_values(constants, package_files):
    need_tool("yosys")
    package = package_files[0]
    compare = package.parent / "package_compare.sv"
    compare.write_text(slang_module(constants))
    log = run(["yosys", "-p", f"read_slang {package} {compare} --top package_compare"], package.parent)
    assert "End of script" in log and "lookup differs" not in log


def test_written_package_matches_the_generator(generated, constants):
    from model.generate import package_text
    assert (generated / "trigger_constants_pkg.sv").read_text() == package_text(constants)


def test_changed_value_is_reported(constants):
    changed = copy.deepcopy(constants)
    changed["BIN_OFFSET"][1][3] += 1
    changed["KHYP"][5] -= 2
    folder = BUILD / "package_check" / "changed"
    got = icarus_dump(folder, *write_package(folder, changed))
    problems = differences(got, expected_values(constants, ("lookup",)))
    assert len(problems) == 2, problems
    assert any("'BIN_OFFSET', (1, 3)" in problem for problem in problems)
    assert any("'KHYP', (5,)" in problem for problem in problems)


def test_unparsed_dump_line_is_an_error():
    with pytest.raises(ValueError):
        parse_dump("lookup BIN_OFFSET 0 0 x\n")
    with pytest.raises(ValueError):
        parse_dump("Error: something else\n")
