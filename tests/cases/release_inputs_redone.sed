# expect: release stages redone
s|^build/channel/7_placed.odb: inputs unchanged$|build/channel/7_placed.odb|
