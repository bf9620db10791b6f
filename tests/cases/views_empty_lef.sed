# The channel's LEF written empty
# view: channel/channel.lef
# expect: channel/channel.lef: empty
d
