# Review pictures, path excerpts and DRC over more windows

BUILD ?= build
PLATFORM_DIR ?= $(BUILD)/platform
LAYOUT_DIR ?= $(BUILD)/layout
PYTHON ?= python3
PICTURES ?= $(BUILD)/pictures
PLATFORM_LEFS = $(wildcard $(PLATFORM_DIR)/lef/*.lef)

.PHONY: unit_picture congestion_picture path_excerpts drc_seeds drc_windows

# The routed design once it exists, the placed one before
UNIT_DEF ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(LAYOUT_DIR)/6_detailed_place.def)

unit_picture: ## standard cells coloured by unit, macros outlined, in PICTURES/placement_units.png
	$(PYTHON) scripts/unit_picture.py $(UNIT_DEF) --lef $(PLATFORM_LEFS) --out $(PICTURES)/placement_units.png

# The block's routed layout, cut to 720 pixels and 64 colours, which leaves
# about a tenth of its size, and its placement by unit with the spare groups
# in black; doc/layout.png and doc/placement_units.png are these
OPENROAD ?= openroad

.PHONY: block_pictures
block_pictures: ## the block's routed layout and its placement by unit, in PICTURES
	@test -f $(LAYOUT_DIR)/final.def || { echo "block_pictures: no $(LAYOUT_DIR)/final.def, run make gds first"; exit 1; }
	mkdir -p $(PICTURES)
	$(PYTHON) scripts/unit_picture.py $(LAYOUT_DIR)/final.def --lef $(PLATFORM_LEFS) \
	    --title "bfw release 2.2 units, $(notdir $(LAYOUT_DIR))/final.def" --out $(PICTURES)/placement_units.png
	DEF=$(LAYOUT_DIR)/final.def PICTURE=$(PICTURES)/layout.png PLATFORM_DIR=$(PLATFORM_DIR) WIDTH=1200 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/save_picture.tcl > $(PICTURES)/layout.log 2>&1 \
	    || { tail -20 $(PICTURES)/layout.log; exit 1; }
	convert $(PICTURES)/layout.png -resize 720x -colors 64 $(PICTURES)/layout.png

# zoom window of the central channel in um: x1 y1 x2 y2
CHANNEL ?= 150 75 210 120
CONGESTION_DIR ?= $(PICTURES)/congestion

congestion_picture: ## global-route use per gcell, whole die and channel, in PICTURES/congestion_*.png
	mkdir -p $(CONGESTION_DIR)
	CONGESTION_DIR=$(CONGESTION_DIR) LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR) scripts/congestion_picture.tcl > $(CONGESTION_DIR)/routes.log 2>&1 \
	    || { tail -20 $(CONGESTION_DIR)/routes.log; exit 1; }
	$(PYTHON) scripts/congestion_picture.py $(CONGESTION_DIR) $(LAYOUT_DIR)/8_global_route.def \
	    --lef $(PLATFORM_LEFS) --channel $(CHANNEL) --out $(PICTURES)

# sign-off run whose timing reports are excerpted
EXCERPT_RUN ?= $(BUILD)/signoff/bfw

path_excerpts: ## five worst setup paths at SS and hold paths at FF of EXCERPT_RUN, in runs/paths-excerpt.txt
	$(PYTHON) scripts/path_excerpts.py $(EXCERPT_RUN) --out runs/paths-excerpt.txt

# Each seed draws another 120 of the die's 600 windows. A run takes 13 to 23
# minutes and about 5 GB on 4 cores. Seeds run one after another, and none
# starts below 21 GB available, so that 16 GB stay free for other jobs.
DRC_SEEDS ?= 1 2 3 4
DRC_CONFIG ?= signoff/bfw.toml
DRC_DEFAULT_RUN ?= $(BUILD)/signoff/bfw
DRC_SEEDS_DIR ?= $(BUILD)/drc_seeds

drc_seeds: ## sign-off's drc check with each of DRC_SEEDS, and the windows they cover together
	@mkdir -p $(DRC_SEEDS_DIR)
	@for seed in $(DRC_SEEDS); do \
	    awk '/MemAvailable/ { exit $$2 < 21 * 1024 * 1024 }' /proc/meminfo \
	        || { echo "drc_seeds: less than 21 GB available, seed $$seed not started"; exit 1; }; \
	    echo "drc_seeds: seed $$seed"; \
	    signoff run $(DRC_CONFIG) --only drc --seed $$seed -j 4 --out $(DRC_SEEDS_DIR)/seed$$seed \
	        > $(DRC_SEEDS_DIR)/seed$$seed.log 2>&1; \
	    tail -3 $(DRC_SEEDS_DIR)/seed$$seed.log; \
	done
	$(drc_windows)

drc_windows: ## windows and markers of the default run and the DRC_SEEDS runs, without running them again
	$(drc_windows)

drc_windows = $(PYTHON) -c "$$DRC_WINDOWS" $(DRC_SEEDS_DIR) $(DRC_DEFAULT_RUN) \
    $(addprefix $(DRC_SEEDS_DIR)/seed,$(DRC_SEEDS)) > $(DRC_SEEDS_DIR)/windows.txt; \
    status=$$?; cat $(DRC_SEEDS_DIR)/windows.txt; exit $$status

# Sign-off lists no window, so each one is found from its clip. A clip holds
# whole shapes near its window and the nearest tap, so the median centre of its
# small shapes gives the 10 um square of the die's grid that was checked.
define DRC_WINDOWS
import json, sys
from pathlib import Path
import numpy as np
import klayout.db as db

covered, failed = set(), False
print(f"{'run':32s} {'verdict':8s} {'windows':>7s} {'judged':>6s} {'stock':>7s}  new")
out = Path(sys.argv[1])
for run in map(Path, sys.argv[2:]):
    if not (run / "report.json").is_file():
        sys.exit(f"drc_seeds: {run} has no report.json")
    report = json.loads((run / "report.json").read_text())
    check = report["checks"].get("drc")
    clips = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if check is None or not clips:
        sys.exit(f"drc_seeds: {run} has no drc check or no window clips")
    windows = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        die = top.dbbox()
        columns, lines = int(np.ceil(round(die.width(), 1) / 10)), int(np.ceil(round(die.height(), 1) / 10))
        centres = []
        for index in layout.layer_indexes():
            for found in top.begin_shapes_rec(index).each():
                box = found.shape().dbbox().transformed(found.dtrans())
                if box.width() < 2 and box.height() < 2:
                    centres.append((box.center().x, box.center().y))
                if len(centres) >= 4000:
                    break
        if not centres:
            sys.exit(f"drc_seeds: {clip} holds no small shape")
        x, y = np.median(np.array(centres), axis=0)
        windows.add((int((x - die.left) * columns // die.width()), int((y - die.bottom) * lines // die.height())))
    figures = check.get("figures", {})
    judged = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    new = windows - covered
    covered |= windows
    failed |= check["status"] != "pass" or bool(judged)
    print(f"{str(run):32s} {check['status']:8s} {len(windows):7d} {judged!s:>6s} {stock!s:>7s}  {len(new)}")
    for item in check.get("items", []):
        if item["status"] != "pass":
            print(f"    {item['name']}: {item['text']}")
    (out / f"windows-{run.name}.txt").write_text("".join(f"{column} {line}\n" for column, line in sorted(windows)))
unchecked = sorted(set((column, line) for column in range(columns) for line in range(lines)) - covered)
(out / "windows-unchecked.txt").write_text("".join(f"{column} {line}\n" for column, line in unchecked))
print(f"together {len(covered)} of {columns * lines} windows ({100 * len(covered) / (columns * lines):.0f}%), "
      f"{len(unchecked)} unchecked in {out / 'windows-unchecked.txt'} (column and line of 10 um from the south-west corner)")
sys.exit(1 if failed else 0)
endef
export DRC_WINDOWS

# The four-column derivative's routed layout and its placement by unit, the
# layout drawn at the block's scale (720 pixels for its 295.488 um)
N4_PICTURES ?= $(PICTURES)/n4
N4_DEF ?= $(BUILD)/n4/layout/final.def

.PHONY: n4_pictures
n4_pictures: ## the derivative's routed layout and placement by unit, in PICTURES/n4
	@test -f $(N4_DEF) || { echo "n4_pictures: no $(N4_DEF), run make n4_gds first"; exit 1; }
	mkdir -p $(N4_PICTURES)
	$(PYTHON) scripts/unit_picture.py $(N4_DEF) --prefix u_bfw. --lef $(PLATFORM_LEFS) \
	    --title "bfw_n4 units, $(notdir $(N4_DEF))" --out $(N4_PICTURES)/placement_units.png
	DEF=$(N4_DEF) PICTURE=$(N4_PICTURES)/layout.png PLATFORM_DIR=$(PLATFORM_DIR) WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init scripts/save_picture.tcl > $(N4_PICTURES)/layout.log 2>&1 \
	    || { tail -20 $(N4_PICTURES)/layout.log; exit 1; }
	convert $(N4_PICTURES)/layout.png -resize 522x -colors 64 $(N4_PICTURES)/layout.png
