"""Shared set-up of the checks that simulate the assembled netlist."""

import pathlib
import re
import sys

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells behave alike, so our run-time copy of each netlist names the RVT cell.
VT_SUFFIX = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_)(?:SL|L)\b")

# The platform's stand-in flop models would clash with the kit's.
SKIPPED_MODELS = {"dff.v"}


class SetupError(Exception):
    pass


def cell_models(folder):
    folder = pathlib.Path(folder)
    models = sorted(path for path in folder.glob("*.v") if path.name not in SKIPPED_MODELS)
    if not any(path.name.startswith("asap7sc7p5t_SEQ") for path in models):
        raise SetupError(f"no sequential cell models in {folder}")
    return models


def netlist_copy(netlist, work):
    source = pathlib.Path(netlist)
    try:
        text = source.read_text()
    except OSError as error:
        raise SetupError(f"cannot read netlist {netlist}: {error.strerror}")
    if "module " not in text:
        raise SetupError(f"{netlist} holds no module")
    target = pathlib.Path(work) / ("sim_" + source.parent.name + "_" + source.name)
    target.write_text(VT_SUFFIX.sub(r"\1R", text))
    return target


def write_file_list(path, models_folder, extra_models, netlists, work, benches):
    files = list(cell_models(models_folder))
    for model in extra_models:
        if not pathlib.Path(model).is_file():
            raise SetupError(f"missing model {model}")
        files.append(pathlib.Path(model).resolve())
    files += [netlist_copy(netlist, work).resolve() for netlist in netlists]
    files += [pathlib.Path(bench).resolve() for bench in benches]
    pathlib.Path(path).write_text("".join(f"{file}\n" for file in files))


def read_run(work, log_name):
    """Exit status and text of a simulation that the make recipe ran."""
    work = pathlib.Path(work)
    try:
        status = int((work / (log_name + ".status")).read_text().strip())
    except (OSError, ValueError):
        status = None
    try:
        log = (work / log_name).read_text(errors="replace")
    except OSError:
        log = ""
    return status, log


def show_tail(log, lines=15):
    for line in log.splitlines()[-lines:]:
        print("  | " + line)
    sys.stdout.flush()
