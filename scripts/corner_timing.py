import os
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}
SDC = {"func": ROOT / "flow/constraints/func.sdc", "shift": ROOT / "flow/constraints/shift.sdc"}
TIMEOUT_SECONDS = 3600


class SessionError(Exception):
    pass


def kit_libraries(work):
    """Liberty files of each corner, as the platform and the flow's settings list them"""
    if "FLOW_HOME" not in os.environ:
        raise SessionError("FLOW_HOME is not set")
    names = [f"print-{prefix}_NLDM_LIB_FILES" for prefix in CORNERS.values()] + ["print-ADDITIONAL_LIBS"]
    result = subprocess.run(["make", "--no-print-directory", "-f", os.environ["FLOW_HOME"] + "/Makefile",
                             "DESIGN_CONFIG=flow/config.mk", f"WORK_HOME={work}"] + names,
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise SessionError(f"cannot read the platform's library lists: {result.stderr.strip()}")
    variables = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        variables[name] = value.split()
    libraries = {}
    for corner, prefix in CORNERS.items():
        files = variables.get(f"{prefix}_NLDM_LIB_FILES", [])
        if not files or not variables.get("ADDITIONAL_LIBS"):
            raise SessionError(f"no library list for {corner}")
        libraries[corner] = files + variables["ADDITIONAL_LIBS"]
    return libraries


def ungated_copies(libraries, work):
    """Sequential libraries rewritten without the clock gates' arc condition

    The kit's gates pass CLK to GCLK only 'when (ENA) + (!ENA * SE)', which OpenSTA drops once
    scan_en is held at 1, so shift mode would time no register behind a gate.
    """
    condition = 'when : "(ENA) + (!ENA * SE)";'
    copies = {}
    for corner, files in libraries.items():
        copies[corner] = []
        for name in files:
            if "_SEQ_" not in Path(name).name:
                copies[corner].append(name)
                continue
            lines = Path(name).read_text().splitlines(keepends=True)
            kept, previous, dropped = [], "", 0
            for line in lines:
                if line.strip() == condition and previous.startswith("timing_type : combinational"):
                    dropped += 1
                    continue
                kept.append(line)
                if line.strip():
                    previous = line.strip()
            if not dropped:
                raise SessionError(f"no conditional clock-gate arc in {name}")
            copy = Path(work).resolve() / "lib" / Path(name).name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text("".join(kept))
            copies[corner].append(str(copy))
    return copies


def run_session(database, spef, work, libraries, corner, mode):
    log_path = Path(work) / f"{mode}_{corner}.log"
    environment = dict(os.environ, DATABASE=str(database), SPEF=str(spef or ""), SDC=str(SDC[mode]),
                       LIB_FILES=" ".join(libraries[corner]))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "scripts/corner_timing.tcl")]
    try:
        result = subprocess.run(command, env=environment, cwd=work, capture_output=True, text=True,
                                timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise SessionError(f"{mode} at {corner}: time-out after {TIMEOUT_SECONDS} s")
    log_path.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if line.startswith(("error", "Error", "[ERROR"))]
        raise SessionError(f"{mode} at {corner}: {errors[-1] if errors else 'openroad failed'}, see {log_path}")
    figures = {"latency": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words or words[0] != "figure":
            continue
        if words[1] == "latency":
            clock, kind, count = words[2], words[3], int(words[4])
            figures["latency"][(clock, kind)] = (count,) + tuple(float(value) for value in words[5:8])
        else:
            figures[words[1]] = [float(value) for value in words[2:]]
    for name in ("unannotated_drivers", "hold_slack", "cell_area", "hold_buffers"):
        if name not in figures:
            raise SessionError(f"{mode} at {corner}: no {name} in {log_path}")
    if figures["unannotated_drivers"][0] > 0:
        raise SessionError(f"{mode} at {corner}: {int(figures['unannotated_drivers'][0])} drivers without "
                           f"parasitics, see {log_path}")
    return figures


def run_sessions(database, spef, work, sessions, jobs):
    """Figures of each (corner, mode), one openroad session apiece so that no corner leaks into another"""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [database] + ([spef] if spef else []):
        if not Path(path).is_file():
            raise SessionError(f"missing {path}")
    libraries = ungated_copies(kit_libraries(work), work)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {session: pool.submit(run_session, Path(database).resolve(), Path(spef).resolve() if spef else None,
                                        work, libraries, *session) for session in sessions}
        return {session: future.result() for session, future in futures.items()}
