#!/usr/bin/env python3
# ============================================================================
# handoff_modes.py : modes and SDC files of a sign-off configuration
# ============================================================================
# usage: handoff_modes.py CONFIG OUTPUT.json

import json
import os
import re
import sys
import tomllib
from pathlib import Path


def load(path, seen):
    if path in seen:
        return {}, []
    seen.add(path)
    with open(path, "rb") as channel:
        config = tomllib.load(channel)
    variables = dict(config.get("vars", {}))
    modes = list(config.get("mode", []))
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        more_variables, more_modes = load(name, seen)
        variables.update(more_variables)
        modes += more_modes
    return variables, modes


def expand(text, variables, config):
    def value(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        sys.exit(f"handoff_modes: {config} uses ${name}, which neither its [vars] nor the environment sets")
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)


config, output = sys.argv[1:3]
if not Path(config).is_file():
    sys.exit(f"handoff_modes: no sign-off configuration {config}")
variables, modes = load(config, set())
if not modes:
    sys.exit(f"handoff_modes: {config} names no [[mode]]")

found = {}
for mode in modes:
    files = [expand(name, variables, config) for name in mode["sdc"]]
    for name in files:
        if not Path(name).is_file():
            sys.exit(f"handoff_modes: mode {mode['name']} of {config} reads {name}, which is missing")
    found[mode["name"]] = {"sdc": files, "vars": {key: str(value) for key, value in mode.get("vars", {}).items()}}

Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output).write_text(json.dumps(found, indent=2) + "\n")
print(f"handoff_modes: {', '.join(found)} from {config}")
