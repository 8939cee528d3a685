# klayout -zz -r scripts/def_to_gds.py -rd def_file=DEF -rd gds_file=GDS -rd platform=DIR -rd kit=DIR
# KLayout ends with status 0 on sys.exit, so every failure raises instead.
import os

import pya

MACROS = [
    'RM_IHPSG13_1P_512x64_c2_bm_bist',
    'RM_IHPSG13_1P_64x64_c2_bm_bist',
    'RM_IHPSG13_1P_256x48_c2_bm_bist',
    'RM_IHPSG13_2P_512x32_c2_bm_bist',
]


def find(name, folders):
    for folder in folders:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    raise RuntimeError('def_to_gds: no %s in %s' % (name, ' '.join(folders)))


def reader_options(lef_files, always_lef):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, 'sg13g2.map')
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.macro_resolution_mode = 1 if always_lef else 0
    return options


lef_folders = [os.path.join(platform, 'lef'), os.path.join(kit, 'sg13g2_sram', 'lef')]
gds_folders = [os.path.join(platform, 'gds'), os.path.join(kit, 'sg13g2_sram', 'gds')]
tech_lef = os.path.join(platform, 'lef', 'sg13g2_tech.lef')
lef_files = [tech_lef, os.path.join(platform, 'lef', 'sg13g2_stdcell.lef')]
lef_files += [find(name + '.lef', lef_folders) for name in MACROS]

# routed design, with empty cells for the library's cells
layout = pya.Layout()
layout.read(def_file, reader_options(lef_files, False))
top = layout.top_cell()
design_cells = {layout.cell(index).name for index in top.called_cells()}

# cell layouts from the kit
layout.read(os.path.join(platform, 'gds', 'sg13g2_stdcell.gds'))
for name in sorted(set(MACROS) & design_cells):
    layout.read(find(name + '.gds', gds_folders))

# the design's own tree alone
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# every cell placed in the design has a layout
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
if empty:
    raise RuntimeError('def_to_gds: no layout for ' + ' '.join(empty))

save_options = pya.SaveLayoutOptions()
save_options.format = 'GDS2'
layout.write(gds_file, save_options)
print('def_to_gds: %s with %d cells, top %s' % (gds_file, len(list(top.called_cells())), top.name))
