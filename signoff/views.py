"""Finds the netlist, parasitics and layout of each level for the flat checks, newest stage first."""

import filecmp
import os
import shlex
import shutil
import subprocess

LEVELS = ("jenc_lane", "jenc")
CORNERS = ("SS", "FF", "TT")

# The top's build folder and sign-off run: release 2.1's unless the environment names the ECO's
TOP_BUILD = os.environ.get("JENC_TOP_BUILD", "build/jenc")
TOP_SIGNOFF = os.environ.get("JENC_TOP_SIGNOFF", "jenc")
SIGNOFF_RUNS = {"jenc_lane": "jenc_lane", "jenc": TOP_SIGNOFF}
FINAL_DEFS = {"jenc_lane": "build/jenc_lane/final.def", "jenc": f"{TOP_BUILD}/6_final.def"}

# Saved stages of the flow, newest first. Routed ones are extracted; placed ones, with or without their clock
# tree, only get the placer's estimate.
FLOW_STAGES = {
    "jenc_lane": [("routed", "build/jenc_lane/final.odb"), ("routed", "build/jenc_lane/final.def"),
                  ("routed", "build/jenc_lane/5_2_route.odb"), ("cts", "build/jenc_lane/4_cts.odb"),
                  ("placed", "build/jenc_lane/3_3_placed.odb")],
    "jenc": [("routed", f"{TOP_BUILD}/6_final.odb"), ("routed", f"{TOP_BUILD}/6_final.def"),
             ("routed", f"{TOP_BUILD}/5_route.odb"), ("cts", f"{TOP_BUILD}/4_cts.odb"),
             ("placed", f"{TOP_BUILD}/3_3_placed.odb"), ("placed", f"{TOP_BUILD}/placed.odb")],
}


class ViewError(Exception):
    pass


class View:
    def __init__(self, level, netlist, spef, layout, stage, source, database=None):
        self.level = level
        self.database = database or layout
        self.netlist = netlist
        self.spef = spef
        self.layout = layout
        self.stage = stage
        self.source = source

    @property
    def routed(self):
        return self.stage == "routed"

    @property
    def clock_tree(self):
        return self.stage in ("routed", "cts")

    def describe(self):
        return f"{self.level}: {self.source}"


def signoff_view(level, scratch):
    """The sign-off run's netlist, layout and parasitics, copied into the scratch folder first, since a new
    sign-off run empties its folder while a long check may still be reading."""
    out = os.path.join("build", "signoff", SIGNOFF_RUNS[level])
    sources = {"netlist.v": os.path.join(out, "layout", "final.v"), "layout.def": os.path.join(out, "layout", "final.def")}
    sources.update({f"{corner}.spef": os.path.join(out, "parasitics", f"{corner}.spef") for corner in CORNERS})
    if not all(os.path.isfile(path) for path in sources.values()):
        return None
    # A sign-off run of an earlier layout is passed over.
    final = FINAL_DEFS[level]
    if not os.path.isfile(final) or not filecmp.cmp(final, sources["layout.def"], shallow=False):
        return None
    copy = os.path.join(scratch, "views", level, "signoff")
    os.makedirs(copy, exist_ok=True)
    for name, path in sources.items():
        target = os.path.join(copy, name)
        if not os.path.isfile(target) or os.path.getmtime(target) < os.path.getmtime(path):
            shutil.copy2(path, target)
    spef = {corner: os.path.join(copy, f"{corner}.spef") for corner in CORNERS}
    return View(level, os.path.join(copy, "netlist.v"), spef, os.path.join(copy, "layout.def"), "routed",
                f"sign-off run ({out}/layout/final.v, parasitics/CORNER.spef), copied to {copy}")


def export_view(level, stage, database, scratch):
    """Netlist and parasitics of a saved stage, written by a layout session into the scratch folder."""
    out = os.path.join(scratch, "views", level)
    netlist = os.path.join(out, "netlist.v")
    spef = os.path.join(out, "parasitics.spef")
    layout = os.path.join(out, "layout.def")
    stamp = os.path.join(out, "source.txt")
    key = f"{os.path.abspath(database)} {os.path.getmtime(database)} {stage}"
    fresh = all(os.path.isfile(path) for path in (netlist, spef, layout, stamp)) and open(stamp).read() == key
    if not fresh:
        pnr = os.environ.get("PNR")
        if not pnr:
            raise ViewError("PNR (the layout tool's command from tools/tools.mk) is not set")
        os.makedirs(out, exist_ok=True)
        lane_lef = os.environ.get("LANE_LEF", "build/jenc_lane/jenc_lane.lef")
        env = dict(os.environ, VIEW_DB=database, VIEW_OUT=out, VIEW_STAGE=stage,
                   VIEW_LEFS=lane_lef if level == "jenc" else "")
        log = os.path.join(out, "export.log")
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(pnr) + ["signoff/export_views.tcl"], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, timeout=1800)
        if result.returncode != 0 or not all(os.path.isfile(path) for path in (netlist, spef, layout)):
            raise ViewError(f"export of {database} failed, log {log}")
        with open(stamp, "w") as handle:
            handle.write(key)
    if stage == "routed":
        source = (f"flow's routed layout {database}, its netlist written without fill and an extraction of our "
                  "own (one RC set for every corner)")
    elif stage == "cts":
        source = (f"database with clock tree {database}, netlist written from it and wires estimated from "
                  "placement: a development figure, not a sign-off one")
    else:
        source = (f"placed database {database}, netlist written from it and wires estimated from placement, "
                  "ideal clocks: a development figure, not a sign-off one")
    return View(level, netlist, {corner: spef for corner in CORNERS}, layout, stage, source, database)


# A development run may name a saved stage of its own, as STAGE:DATABASE (for example cts:build/jenc_lane/4_cts.odb)
STAGE_OVERRIDES = {"jenc_lane": "JENC_LANE_STAGE", "jenc": "JENC_TOP_STAGE"}


def resolve(level, scratch, require_routed=False):
    override = os.environ.get(STAGE_OVERRIDES[level])
    if override:
        stage, _, database = override.partition(":")
        if stage not in ("routed", "cts", "placed") or not os.path.isfile(database):
            raise ViewError(f"{STAGE_OVERRIDES[level]}={override} names no saved stage")
        if require_routed and stage != "routed":
            raise ViewError(f"{STAGE_OVERRIDES[level]}={override} is not routed")
        return export_view(level, stage, database, scratch)
    view = signoff_view(level, scratch)
    if view:
        return view
    for stage, database in FLOW_STAGES[level]:
        if os.path.isfile(database):
            if require_routed and stage != "routed":
                break
            return export_view(level, stage, database, scratch)
    raise ViewError(f"no {'routed ' if require_routed else ''}layout of {level} under build/")


def resolve_all(scratch, require_routed=False):
    return {level: resolve(level, scratch, require_routed) for level in LEVELS}
